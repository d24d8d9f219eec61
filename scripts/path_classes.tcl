# libraries of both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(PATHS_ODB)
set ::clock_tree_built $::env(PATHS_TREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PATHS_TREE)} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# One line for each endpoint's worst path below PATHS_SLACK at the slow corner: its
# slack, ends, logic depth, and the path's delay split into cells, wires
# and memories (clock-to-output of an SRAM or register file), with the
# capture clock's arrival less the launch clock's.
set out [open $::env(PATHS_OUT) w]
puts $out [join {slack start end depth cell wire memory skew} "\t"]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(PATHS_SLACK)]
foreach path $paths {
  set points [get_property $path points]
  set cell 0.0
  set wire 0.0
  set memory 0.0
  set depth 0
  set previous ""

  # a register's or memory's clock-to-output, from its clock pin
  set first [get_property [lindex $points 0] pin]
  set launch ""
  if {![get_property $first is_port]} {
    foreach pin [get_pins -of_objects [get_property $first instance]] {
      if {[get_property $pin lib_pin_name] in {CLK clk rclk}} {
        # clocks are ideal, with no latency, before the tree is built
        set launch [expr {$::env(PATHS_TREE) ? [get_property $pin arrival_max_rise] : 0.0}]
        set output [expr {[get_property [lindex $points 0] arrival] - $launch}]
        if {[string match fake* [get_property [get_property $first instance] ref_name]]} {
          set memory $output
        } else {
          set cell $output
        }
      }
    }
  }
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match fake* $master]} {
          set memory [expr {$memory + $delay}]
        } else {
          set cell [expr {$cell + $delay}]
          incr depth
        }
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set previous $arrival
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set skew 0.0
  set capture [get_property $path endpoint_clock_pin]
  if {$::env(PATHS_TREE) && $capture ne "" && $launch ne ""} {
    set skew [expr {[get_property $capture arrival_max_rise] - $launch}]
  }
  puts $out [format "%.1f\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" [get_property $path slack] \
    [string map {\\ ""} $start] [string map {\\ ""} $end] $depth $cell $wire $memory $skew]
}
close $out
puts "paths [llength $paths] endpoints written to $::env(PATHS_OUT)"
