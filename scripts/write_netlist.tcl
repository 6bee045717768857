set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CHECK_DEF)
set netlist $::env(CHECK_NETLIST)
if {![file exists $def]} {
  puts "ERROR $def is missing"
  exit 2
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef macros/dual_clock_ram_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $def
write_verilog $netlist
