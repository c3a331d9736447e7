# Cache bank floorplan, 900 MHz trial

source [file join [file dirname [info script]] bank_setup.tcl]

read_platform_lefs
read_verilog $netlist
link_design $design
read_sdc $design_sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the released floorplan
# The grade is a drop-in, so the outline, the pins and the SRAMs are taken
# from the released bank's floorplan rather than sized from this netlist.
set released_floorplan $::env(RELEASED_FLOORPLAN)
set def_file [open $released_floorplan]
set def_text [read $def_file]
close $def_file
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $def_text -> die_x die_y]} {
  error "floorplan: no die area in $released_floorplan"
}
set die_width [expr {$die_x / double($dbu)}]
set die_height [expr {$die_y / double($dbu)}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_level_routing

# Place the SRAMs where the released bank has them
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
set srams {}
foreach {- name master x y orient} [regexp -all -inline \
    {\n\s*- (\S+) (fakeram\S*) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $def_text] {
  set name [string map {\\ {}} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: the released floorplan places $name, which the netlist lacks"
  }
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend srams $inst
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[llength $srams] != $macro_count} {
  error "floorplan: the released floorplan places [llength $srams] of $macro_count SRAMs"
}

# Keep room for hold buffers beside each SRAM's pins
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$x2 + $macro_halo}] $y1 [expr {$x2 + $macro_halo + $hold_strip}] $y2]
  } else {
    set strip [list [expr {$x1 - $macro_halo - $hold_strip}] $y1 [expr {$x1 - $macro_halo}] $y2]
  }
  create_blockage -region $strip -max_density $hold_strip_density
}

# Insert taps, with rows cut around the SRAMs
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Put every pin where the released bank has it
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def_text -> pin_text]} {
  error "floorplan: no pins in $released_floorplan"
}
set pins 0
foreach entry [split [string map {" ;\n" "\x01"} $pin_text] "\x01"] {
  if {![regexp {^\s*- (\S+) } $entry -> name]} {
    continue
  }
  if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
      || ![regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} [string trimright $entry " ;\n"] -> status x y]} {
    error "floorplan: cannot read the released pin $name"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: the released floorplan has a pin $name, which the netlist lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  # The database calls DEF's FIXED status FIRM.
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  incr pins
}
set ports [llength [$block getBTerms]]
if {$pins != $ports} {
  error "floorplan: the released floorplan places $pins of $ports pins"
}
puts [format "floorplan: released outline %.3f x %.3f um, %d SRAMs and %d pins as released" \
  $die_width $die_height [llength $srams] $pins]

# Swap in scan flops
swap_scan_flops

save_stage floorplan
