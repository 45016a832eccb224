#!/usr/bin/env python3
"""Power of the top's register banks, ranked by the saving of a clock gate.

Reads a top run's per-instance power (power/instances.tsv of a whole
sign-off run), the routed netlist that the run judged, and the load rates
that checks/bank_rates_tb.sv printed for the workload run. For every bank of
registers that shares a load enable it sums

  flops      the power of the bank's flops,
  hold mux   the power of the cell that drives each flop's D pin where that
             cell drives nothing else (the hold multiplexer of a load enable),
  tree       each flop's share of the clock leaf buffer that clocks it (the
             buffer's power over its number of sinks),

and ranks the banks by (flops + hold mux + tree) x (1 - load rate), the power
that a gate closed in every cycle in which the bank holds would take away.
Usage: bank_table.py INSTANCES.tsv FINAL.v RATES.log > table.rst
Every RATE line must name a bank that has flops in the netlist, and every
bank must have a rate, or the script fails.
"""
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat netlist."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+ASAP7_75t_[RLS]+L?)\s+(\\\S+|\S+)\s*\((.*?)\);",
                             text, re.M | re.S):
        cell, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", body))
        cells[name] = (cell, pins)
    if not cells:
        sys.exit("bank_table: no cell found in " + path)
    return cells


def bank_of(name):
    """Bank of a flop, named as checks/bank_rates_tb.sv names it, or None."""
    base = re.sub(r"\$_.*$", "", name)
    rules = [
        (r"^u_out_pack\.g_entry\[(\d+)\]\.(data|last)", lambda m: f"u_out_pack.g_entry[{m[1]}].data+last"),
        (r"^u_out_pack\.(key_stage0|last_stage\[0\])", lambda m: "u_out_pack.key_stage0+last_stage[0]"),
        (r"^u_out_pack\.(key_stage[123]|last_stage\[[123]\])", lambda m: "u_out_pack.key_stage1..3+last_stage[3:1]"),
        (r"^u_out_pack\.rd_slot\[", lambda m: "u_out_pack.rd_slot"),
        (r"^u_out_pack\.m_axis_tdata\[", lambda m: "u_out_pack.m_axis_tdata"),
        (r"^u_run_buffer\.rd_data\[", lambda m: "u_run_buffer.rd_data"),
        (r"^u_run_buffer\.write_data\[", lambda m: "u_run_buffer.write_data"),
        (r"^u_run_buffer\.head_entry", lambda m: "u_run_buffer.head_entry"),
        (r"^u_run_buffer\.tail_entry", lambda m: "u_run_buffer.tail_entry"),
        (r"^u_merge\.u_fifo\.store\[(\d+)\]", lambda m: f"u_merge.u_fifo.store[{m[1]}]"),
        (r"^u_merge\.u_fifo\.out_data", lambda m: "u_merge.u_fifo.out_data"),
        (r"^u_merge\.g_leaf\[(\d+)\]\.main_(key|slot|last|empty)", lambda m: f"u_merge.g_leaf[{m[1]}].main"),
        (r"^u_merge\.g_leaf\[(\d+)\]\.skid_(key|slot|last|empty)", lambda m: f"u_merge.g_leaf[{m[1]}].skid"),
        (r"^u_merge\.g_node\[(\d+)\]\.u_node\.out_(key|slot|last|empty)", lambda m: f"u_merge.g_node[{m[1]}].u_node.out"),
        (r"^u_merge\.g_node\[(\d+)\]\.u_node\.skid_(key|slot|last|empty)", lambda m: f"u_merge.g_node[{m[1]}].u_node.skid"),
        (r"^u_key_deal\.key_data\[(\d+)\]", lambda m: f"u_key_deal.key_data+key_slot[{int(m[1]) // 80}]"),
        (r"^u_key_deal\.key_slot\[(\d+)\]", lambda m: f"u_key_deal.key_data+key_slot[{int(m[1]) // 9}]"),
        (r"^u_in_align\.(tok_payload|tok_key|previous_data|older_data)",
         lambda m: "u_in_align.advance(tok_payload,tok_key,previous_data,older_data)"),
        (r"^u_in_align\.beat\[", lambda m: "u_in_align.beat"),
        (r"^u_in_align\.skid\[", lambda m: "u_in_align.skid"),
    ]
    for pattern, key in rules:
        m = re.match(pattern, base)
        if m:
            return key(m)
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    power = {}
    with open(sys.argv[1]) as tsv:
        header = tsv.readline().split("\t")
        if header[0] != "instance":
            sys.exit("bank_table: unexpected header in " + sys.argv[1])
        for line in tsv:
            f = line.rstrip("\n").split("\t")
            power[f[0]] = float(f[5])
    cells = read_netlist(sys.argv[2])
    rates = {}
    alternatives = {}
    flops_claimed = {}
    done = False
    for line in open(sys.argv[3]):
        f = line.split()
        if f[:2] == ["RATES", "DONE"]:
            done = True
        elif f and f[0] == "RATE":
            rates[f[1]] = int(f[3]) / int(f[4])
            flops_claimed[f[1]] = int(f[2])
        elif f and f[0] == "ALTRATE":
            alternatives[f[1]] = (f[2], int(f[4]) / int(f[5]))
    if not done or not rates:
        sys.exit("bank_table: the rate log has no RATES DONE line")

    driver = {}
    readers = defaultdict(int)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                readers[net] += 1
    sinks = defaultdict(int)
    for name, (cell, pins) in cells.items():
        if cell.startswith(("SDF", "DFF")):
            sinks[pins.get("CLK")] += 1

    banks = defaultdict(lambda: {"flops": 0, "flop_w": 0.0, "mux_w": 0.0, "tree_w": 0.0})
    seq_w = 0.0
    for name, (cell, pins) in cells.items():
        if not cell.startswith(("SDF", "DFF")):
            continue
        if name not in power:
            sys.exit(f"bank_table: {name} has no power line")
        seq_w += power[name]
        bank = bank_of(name)
        if bank is None:
            continue
        b = banks[bank]
        b["flops"] += 1
        b["flop_w"] += power[name]
        d_driver = driver.get(pins.get("D"))
        if d_driver and readers[pins["D"]] == 1 and not cells[d_driver][0].startswith(("SDF", "DFF")):
            b["mux_w"] += power.get(d_driver, 0.0)
        leaf = driver.get(pins.get("CLK"))
        if leaf:
            b["tree_w"] += power.get(leaf, 0.0) / sinks[pins["CLK"]]
    for bank in rates:
        if bank not in banks:
            sys.exit(f"bank_table: {bank} has a rate but no flop in the netlist")
        if banks[bank]["flops"] != flops_claimed[bank]:
            sys.exit(f"bank_table: {bank} has {banks[bank]['flops']} flops, the rate log says {flops_claimed[bank]}")
    for bank in banks:
        if bank not in rates:
            sys.exit(f"bank_table: {bank} has no rate")
    for bank in alternatives:
        if bank not in banks:
            sys.exit(f"bank_table: {bank} has another load condition but no flop in the netlist")

    rows = []
    for bank, b in banks.items():
        total = b["flop_w"] + b["mux_w"] + b["tree_w"]
        saving = total * (1.0 - rates[bank])
        rows.append((saving, bank, b, rates[bank], total))
    rows.sort(key=lambda r: -r[0])
    total_saving = sum(r[0] for r in rows)
    print(".. generated by runs/bank_table.py from a run's power/instances.tsv, its netlist")
    print("   and the load rates of checks/bank_rates_tb.sv; do not edit by hand")
    print()
    cols = ["bank", "flops", "load rate", "flops mW", "hold mux mW", "tree mW", "saving mW"]
    w = [64, 6, 9, 8, 11, 7, 9]
    border = "  ".join("=" * n for n in w)
    print(border)
    print("  ".join(c.ljust(n) for c, n in zip(cols, w)).rstrip())
    print(border)
    for saving, bank, b, rate, total in rows:
        cells_out = [bank, str(b["flops"]), f"{rate:.3f}", f"{b['flop_w']*1e3:.3f}",
                     f"{b['mux_w']*1e3:.3f}", f"{b['tree_w']*1e3:.3f}", f"{saving*1e3:.3f}"]
        print("  ".join(c.ljust(n) for c, n in zip(cells_out, w)).rstrip())
    print(border)
    print()
    print(f"Sum of the savings of every bank listed: {total_saving*1e3:.3f} mW; "
          f"power of every flop of the top: {seq_w*1e3:.3f} mW.")
    if alternatives:
        print()
        print("Other load conditions that a bank's function allows (rate of the condition):")
        print()
        for bank, (condition, rate) in sorted(alternatives.items()):
            b = banks[bank]
            total = b["flop_w"] + b["mux_w"] + b["tree_w"]
            print(f"- {bank}: {condition}, load rate {rate:.3f}, saving {total*(1-rate)*1e3:.3f} mW")


if __name__ == "__main__":
    main()
