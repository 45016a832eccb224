#------------------------------------------------------------------------------
# macro_clock_case.tcl  Macro clock leaf of a gated and an ungated register
#------------------------------------------------------------------------------

source flow/top/macro_clock.tcl
read_db $env(CASE_DB)
set block [ord::get_db_block]

# Control: a register that launches into a macro passes
set control [$block findInst $env(CASE_UNGATED)]
lassign [free_running_leaf [$control findITerm CLK]] leaf parent
puts "macro clock: control $env(CASE_UNGATED) on [$leaf getName] from [$parent getName]"

# Planted: a register behind a clock gate must stop the tree script
set planted [$block findInst $env(CASE_GATED)]
free_running_leaf [$planted findITerm CLK]
puts "macro clock: $env(CASE_GATED) accepted"
