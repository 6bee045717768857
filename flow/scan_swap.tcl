source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# The scan flops have other pins than the plain ones, so each flop is rebuilt under its own name
# with its nets carried over. SDFH has only QN, like the DFFHQN flops it replaces, so the data
# keeps its polarity and the chains invert at every stage.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
    if {$twin eq "NULL"} {
      error "no scan twin of $master"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    dict incr counts "$master -> [$twin getName]"
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
}
global_connect

set file [open $out/scan_swap.txt w]
dict for {pair count} $counts {
  puts $file "$pair $count"
  puts "$pair $count"
}
close $file

save_stage scan_swap
