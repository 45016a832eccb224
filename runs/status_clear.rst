============================
Status clear in metal only
============================

The first functional change after release 1.1, the status clear of the
Mersin-SRT specification, section 20, was made in metal only on the routed
base of record Spare cells. The RTL, model and testbench changes stand as
patches in ``eco/``, and ``make change`` lays the change over the base
(``flow/change``). The runs below are those of commit 90d272c on the base of
commit 418e09a, on a build made with ``make`` on 4 threads.

1. The patch
------------

The RTL patch adds one combinational output to the configuration register,
``status_clear = cfg_valid & (cfg_count == 15)``, keeps that beat out of the
count error, and lets each sticky flag fall on the clear unless its own error
is set in the same cycle. It adds no register, port or timing arc. The
patched copy synthesizes in 8 s to 70,207 instances, and every register
keeps its name, so the change could be drawn from the released gates.

2. Mapping onto spares
----------------------

The flags' next state in the routed base is ``~Y`` with
``Y = QN_flag & QN_error | reset``, one AO21 and an inverter, and the count
error is a NOR2 of ``reset | QN_valid`` and the legal-count decode. The
registers hold their value on QN alone, so the clear is decoded from the
inverted bits. The edit (``flow/change/edit.tcl``) finds every gate by query
from the registers' names, takes the unused spare of each master nearest to
the cells that it joins, and stops if the structure is not the one above.

=====================  ==========  ===================  ======================================
spare                  master      at (um)              function
=====================  ==========  ===================  ======================================
spare_g52_nor2_a       NOR2x1      82.62, 264.33        count bits 0 and 1 both set
spare_g52_nor2_b       NOR2x1      82.94, 264.33        count bits 2 and 3 both set
spare_g52_nand2_a      NAND2x1     81.97, 264.33        count of 15, inverted
spare_g42_nor2_a       NOR2x1      82.62, 254.34        with cfg_valid, the clear
spare_g43_drive        BUFx6f      113.29, 254.07       the clear across the spine
spare_g51_ao21         AO21x1      55.30, 264.33        stat_err_partial: Y | clear & QN_error
spare_g42_ao21         AO21x1      84.13, 254.34        stat_err_count: the same
spare_g48_ao21         AO21x1      257.09, 254.34       stat_err_bist: the same
spare_g43_ao21         AO21x1      112.97, 254.34       stat_err_wait: the same
spare_g52_ao21         AO21x1      84.13, 264.33        legal count or clear, into the NOR2
=====================  ==========  ===================  ======================================

The four inverters ahead of the flags' D pins (``_103891_``, ``_103893_``,
``_103895_``, ``_103897_``) and the count error's NOR2 (``_118395_``) move one
input each onto the new gates, so 15 cells are reconnected and none is added,
removed or moved.

The first trial put the new AO21 on the flag's own feedback input. Two of the
feedback nets and the reset tree run on M6, and a net that loses a pin has to
be routed again whole, so M6 and V5 would have changed. The change now enters
at the old AO21's output, a short local net, and every net that loses a pin
had its base wiring on M5 or below. In the same trial, nets that only gained
pins were routed again whole, and the detailed router's own top layer of M5
moved two of them off M6 and M7. They now keep their wire, which the router
extends to the new pins.

3. Routing
----------

The router moves neighbouring wires to make way, whatever their wire type.
In a scratch session every net but the 30 changed ones was made special, its
1,865,978 wire and via shapes copied into special wiring, so only the changed
nets could move. Nets routed whole stay on M2 to M5. The changed nets' new
wiring was then spliced into the edited DEF, and the spliced layout was
checked against the routing rules (0 violations) and for antennas (0). The 30
changed nets are the ten new spare outputs, six spare tie nets that lose
inputs, the four count bits and cfg_valid, the four flags' error nets, the
four old gates' output nets and the legal-count net.

The [frozen] check against the routed base gives the figures below.

==================================================  ====================
item                                                result
==================================================  ====================
base_layers, placement, pins, pin_order, outline    0 changes
ports, clock_tree                                   0 changes
netlist                                             0 changes beyond the
                                                    15 cells listed
layers V5, M6, V6, M7, V7, M8, V8, M9               0 changes
cells added, removed, resized, moved                0, 0, 0, 0
nets rerouted                                       30 (goal at most 30)
==================================================  ====================

The GDS of the change differs from the base's on nine masks: M1, V1, M2, V2,
M3, V3, M4, V4 and M5 (layers 19, 21, 20, 25, 30, 35, 40, 45 and 50 of the
kit's map). Every other layer, the base layers and V5 to M9 among them, has
the same digest as the base (``checks/fingerprint.py`` on both GDS).

4. Changed paths
----------------

The registers whose next state the change alters are timed below on the open
tool's extraction of each layout, which equals sign-off's, at both grades
(``make change-timing``, ps).

===============================  =====  ===========  ===========  ==========  ==========
register                         grade  setup base   setup new    hold base   hold new
===============================  =====  ===========  ===========  ==========  ==========
stat_err_partial                 800    752.5        579.7        52.7        73.8
stat_err_count                   800    813.6        617.4        45.2        63.2
stat_err_bist                    800    595.3        532.0        44.0        59.2
stat_err_wait                    800    807.8        639.2        40.4        65.6
u_cfg.err_count                  800    792.0        612.4        64.6        83.5
stat_err_partial                 900    613.5        440.7        52.7        73.8
stat_err_count                   900    674.6        478.4        45.2        63.2
stat_err_bist                    900    456.3        393.0        44.0        59.2
stat_err_wait                    900    668.8        500.2        40.4        65.6
u_cfg.err_count                  900    653.0        473.4        64.6        83.5
===============================  =====  ===========  ===========  ==========  ==========

Setup is taken at SS and hold at FF. The worst changed path keeps +393 ps at
900 MHz and the shortest +59 ps of hold, so no hold cell was needed, and no
spare was sized or added.

5. Sign-off
-----------

mersin_srt_eco and mersin_srt_eco_900 read the changed layout, the patched
synthesis netlist and RTL, the patched testbench and the tile runs of their
grade. Both end in SIGNOFF PASS with 31 checks passed: setup +173.9 ps at
800 MHz and +38.2 ps at 900 MHz, hold +17.5 ps, the same worst paths as the
base; equivalence of all 16,397 registers with the patched synthesis and
with the patched RTL; every gate-level run of the patched testbench. The
first 900 MHz run was stopped by the kernel for lack of memory, when the
project's self-test, a rule check of the change and a picture ran beside the
two change runs; it was run again beside the 800 MHz run alone and passed.
The record Sign-off excerpts of release 1.2 quotes the six whole runs.

``make signoff`` of commit f1c70c4, in a fresh clone with an empty build
folder, laid the change over the rebuilt base once that had matched the
committed fingerprint. It reconnected the same 15 cells (the ten spares of
groups 42, 43, 48, 51 and 52 and the five old gates) and routed the same 30
nets, and both change runs ended in SIGNOFF PASS with 31 checks, [frozen]
17 of 17, setup +173.9 and +38.2 ps and hold +17.5 ps, the figures of the
development build. The release bars of mersin_srt_eco and
mersin_srt_eco_900 then passed from the same build folder (32 checks each,
the record among them), in 96 minutes side by side.
