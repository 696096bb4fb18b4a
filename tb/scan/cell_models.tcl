yosys -import
set output $::env(SCAN_MODELS)

proc cells {pattern} {
  set names {}
  foreach line [split [tee -q -s result.string select -list =$pattern] "\n"] {
    set line [string trim $line]
    if {[string first / $line] < 0 && [string match $pattern $line]} {
      lappend names $line
    }
  }
  return $names
}

# LIBRARIES
# The macros have models of their own, so their libraries are only read for the names.
set gates {}
set flops {}
set logic_libs {}
set found {}
foreach lib $::env(LIB_FILES) {
  design -reset
  read_liberty -lib $lib
  lappend gates {*}[cells ICG*]
  lappend flops {*}[cells SDFH*]
  set macros [lmap macro $::env(SCAN_MACROS) { expr {[llength [cells $macro]] ? $macro : [continue]} }]
  if {[llength $macros]} {
    lappend found {*}$macros
  } else {
    lappend logic_libs $lib
  }
}
foreach macro $::env(SCAN_MACROS) {
  if {$macro ni $found} {
    log_error "macro $macro is not in the libraries"
  }
}
if {[llength $gates] == 0 || [llength $flops] == 0} {
  log_error "the libraries have [llength $gates] clock gates and [llength $flops] SDFH scan flops"
}
set gates [lsort -unique $gates]
set flops [lsort -unique $flops]

design -reset
foreach lib $logic_libs {
  read_liberty -ignore_miss_func $lib
}
design -save liberty

# SCAN FLOPS
# The Liberty next state of an SDFH is a sum of products, which the simulator cannot reduce to SI
# when SE is tied high, so it would keep every functional cone alive. Each flop is written as a
# multiplexer instead and proved equal to its Liberty model first.
set flop_model {module %s (input CLK, input D, input SE, input SI, output QN);
  reg IQN;
  always @(posedge CLK) IQN <= ~(SE ? SI : D);
  assign QN = IQN;
endmodule}
foreach flop $flops {
  design -load liberty
  yosys rename $flop gold
  set file [open $output.gate w]
  puts $file [format $flop_model gate]
  close $file
  read_verilog $output.gate
  yosys proc
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct
  equiv_status -assert
}

# CLOCK GATES
# read_liberty skips the state table of a clock gate. The latch is open while CLK is low and holds
# ENA or SE, and GCLK is CLK and the latch.
set gate_model {module %s (input CLK, input ENA, input SE, output GCLK);
  reg IQ;
  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule}

# MODELS
design -load liberty
foreach flop $flops {
  delete =$flop
}
file delete $output.gate
write_verilog -noattr $output.logic
set file [open $output w]
puts $file "// Written by tb/scan/cell_models.tcl from the flow's Liberty files."
set logic [open $output.logic]
puts $file [read $logic]
close $logic
file delete $output.logic
foreach flop $flops {
  puts $file [format $flop_model $flop]
}
foreach gate $gates {
  puts $file [format $gate_model $gate]
}
close $file
puts "cell models: [llength $logic_libs] libraries, [llength $flops] scan flops proved, [llength $gates] clock gates, written to $output"
