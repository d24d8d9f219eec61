set block [ord::get_db_block]

# Every input and output port drives or is driven by a buffer of its own.
# The stock step buffers the ports before global placement, yet
# copy0_credit to copy2_credit met logic unbuffered after placement, and the
# top's chains are stitched to scan_in[16] to scan_in[19] only after that
# step. Each port is checked again here, after the last stitching, gets a
# buffer where it lacks one, and every port buffer is kept from later repair.
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set clock_ports {clk ring_clk}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc port_location {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  list $x $y
}

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports
      || $direction ni {INPUT OUTPUT}} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }

  # the port meets buffers alone
  set buffers [lmap iterm $iterms { expr {[is_buffer [$iterm getInst]] ? [$iterm getInst] : [continue]} }]

  if {[llength $buffers] < [llength $iterms]} {
    set name port_buffer_[string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_master $name]
    $buffer setLocation {*}[port_location $bterm]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$direction eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set buffers [list $buffer]
    incr added
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    incr kept
  }
}
global_connect
puts "port buffers: $added added, $kept kept from repair"
