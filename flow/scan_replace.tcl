# SCAN FLOP SWAP
# Every flop becomes its scan twin of the same drive (dfrtp_2 to sdfrtp_2,
# edfxtp_1 to sedfxtp_1). The scan enable goes to scan_en, and the scan input
# takes the data input's net until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^sky130_fd_sc_hd__(e?)df} $master_name {sky130_fd_sc_hd__s\1df} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 931 "Flop [$inst getName] ($master_name) has no scan twin."
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    [$scan_inst findITerm $pin] connect $net
    if {$pin eq "D"} {
      [$scan_inst findITerm SCD] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
utl::info FLW 932 "Swapped $swapped flops for scan flops."
