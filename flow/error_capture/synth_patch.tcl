# Synthesis of the change's own logic, mapped to the low-threshold cells of the
# slow corner that the release synthesis also used.
yosys -import

set lib_args {}
foreach lib $::env(EC_LIB_FILES) {
  read_liberty -lib $lib
  if {[string match *_LVT_* [file tail $lib]]} {
    lappend lib_args -liberty $lib
  }
}
set dont_use_args {}
foreach cell $::env(EC_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

read_verilog -sv $::env(EC_PATCH_SOURCE)
hierarchy -check -top mou_error_capture_eco
synth -top mou_error_capture_eco -flatten
# Flops take the names of their registers, as in the full synthesis.
renames -wire
opt -purge
dfflibmap {*}$lib_args {*}$dont_use_args
opt
abc {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
check -assert -mapped
tee -o $::env(EC_PATCH_STAT) stat {*}$lib_args
write_json $::env(EC_PATCH_JSON)
write_verilog -noattr $::env(EC_PATCH_NETLIST)
