source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ARRAYS
# Arrays are mapped to word registers before synth, as sign-off's rtl check reads the RTL, so that
# each flop keeps the RTL's word and bit. synth drops unused bits from the words, merges an array's
# constant-address ports and widens its words (word 15, bit 22 of psn_q came out as psn_q[0][382]),
# and adds address registers with generated names to some read ports.
yosys proc
memory_collect
memory_map

# COARSE AND FINE SYNTHESIS
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete {t:$print}
opt -purge

# REGISTER NAMES
# Flops keep the name of the register bit they hold, which later steps and the proofs rely on.
splitnets
yosys rename -wire {t:$_*DFF*}

# CLOCK GATES
# Synchronous resets are folded into the data path first, so that a register with a reset and an
# enable is gated too (its clock must then also run while the reset is asserted).
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 -cell {$_DFF_???_} 01 -cell {$_DFFE_????_} 01 \
  -cell {$_DFFSR_???_} 01 -cell {$_DFFSRE_????_} 01 -cell {$_DLATCH_?_} 01 -cell {$_DLATCH_???_} 01
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# TECHNOLOGY MAPPING
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# SCAN FLOPS
# Each DFFHQNxN becomes the SDFHxN of its own flavor, with SE on scan_en and SI tied low until the
# chains are stitched; scan_en is also the clock gates' test enable. The swap is made here, before
# any constraint names a flop: OpenSTA keeps an exception whose pins were destroyed, without them.
yosys cd $::env(DESIGN_NAME)
foreach drive {1 2 3} {
  foreach flavor {L R SL} {
    chtype -map DFFHQNx${drive}_ASAP7_75t_$flavor SDFHx${drive}_ASAP7_75t_$flavor
  }
}
proc cell_names {selection} {
  set names {}
  foreach line [split [string trim [tee -q -s result.string select -list $selection]] "\n"] {
    set name [lindex [split $line /] end]
    lappend names [expr {[string match {$*} $name] ? $name : "\\$name"}]
  }
  return $names
}
set flops [cell_names t:SDFHx*]
foreach flop $flops {
  connect -port $flop SE \\scan_en
  connect -port $flop SI 1'b0
}
set gates [cell_names t:ICG*]
foreach gate $gates {
  connect -port $gate SE \\scan_en
}
puts "scan: [llength $flops] scan flops and [llength $gates] clock gates on scan_en"
yosys cd ..
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
