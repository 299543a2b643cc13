# Slice placement of the accumulate path

set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set columns 4

# Stages from west to east: place in the core's width, then lanes of registers
# side by side. Each lane lists its registers, least significant bit first, and
# bit i of a lane goes on line i. The 8 accumulator rows sit between the scale
# registers of T3 and the row that T3 reads, which T4 takes next.
set stages {
  T3 0.34 {
    {u_scale.t3_magnitude u_scale.t3_exponent u_scale.t3_sticky_exponent u_scale.t3_sign u_scale.t3_nan}
    {u_accumulator.t3_x_distance_q[0] u_accumulator.t3_x_distance_q[1]
     u_accumulator.t3_v_distance_q[0] u_accumulator.t3_v_distance_q[1]}
  }
  T7 0.40 {
    {u_accumulator.gen_row[0].t7_row_q}
    {u_accumulator.gen_row[1].t7_row_q}
    {u_accumulator.gen_row[2].t7_row_q}
    {u_accumulator.gen_row[3].t7_row_q}
    {u_accumulator.gen_row[4].t7_row_q}
    {u_accumulator.gen_row[5].t7_row_q}
    {u_accumulator.gen_row[6].t7_row_q}
    {u_accumulator.gen_row[7].t7_row_q}
  }
  T3 0.57 {
    {u_accumulator.t3_x_q u_accumulator.t3_x_sticky_exponent_q}
  }
  T4 0.60 {
    {u_accumulator.t4_x_q u_accumulator.t4_exponent_q}
    {u_accumulator.t4_v_q u_accumulator.t4_x_sign_q u_accumulator.t4_v_sign_q u_accumulator.t4_nan_q}
  }
  T5 0.70 {
    {u_accumulator.t5_sum_q u_accumulator.t5_exponent_q u_accumulator.t5_sign_q u_accumulator.t5_nan_q}
  }
  T6 0.80 {
    {u_accumulator.t6_fraction_q u_accumulator.t6_exponent_q u_accumulator.t6_sign_q
     u_accumulator.t6_guard_q u_accumulator.t6_sticky_q u_accumulator.t6_nan_q u_accumulator.t6_zero_q}
  }
}
set lane_gap [expr {int(0.27 * $unit)}]

# Index the flops of each column by register and bit
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [regsub {\$_.*$} [string map {\\ ""} [$inst getName]] ""]
  if {[regexp {^gen_column\[(\d+)\]\.u_column\.(.+?)(?:\[(\d+)\])?$} $name -> column register bit]} {
    if {$bit eq ""} {
      set bit 0
    }
    dict set registers $column $register $bit $inst
  }
}

# Return a lane's flops in line order
proc lane_flops {registers column lane} {
  set flops {}
  foreach register $lane {
    if {![dict exists $registers $column $register]} {
      utl::error FLW 721 "Slice register $register of column $column is not in the netlist"
    }
    set bits [dict get $registers $column $register]
    foreach bit [lsort -integer [dict keys $bits]] {
      lappend flops [dict get $bits $bit]
    }
  }
  return $flops
}

# Find the longest lane, which sets the line count
set lines 0
foreach {stage fraction lanes} $stages {
  foreach lane $lanes {
    set lines [expr {max($lines, [llength [lane_flops $registers 0 $lane]])}]
  }
}

# Collect the rows, and the tap cells already placed in them
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Return the first free x in a row at or after a place
proc free_x {taken y x width site} {
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {int(ceil(double($high) / $site)) * $site}]
          set moved 1
        }
      }
    }
  }
  return $x
}

# Place each column's band
set plan [open $::env(TILE_SLICE_PLAN) w]
puts $plan "# Slice plan of dpa_tile, written by flow/tile/slice_place.tcl"
puts $plan "instance,x_um,y_um,orient,column,stage,line"
set band_height [expr {double([$core dy]) / $columns}]
set placed 0
for {set column 0} {$column < $columns} {incr column} {
  set low [expr {[$core yMin] + $column * $band_height}]
  set high [expr {$low + $band_height}]
  set band_rows {}
  foreach entry $rows {
    lassign $entry y row
    set row_box [$row getBBox]
    if {$y >= $low && [$row_box yMax] <= $high} {
      lappend band_rows $row
    }
  }

  # Spread the lines evenly over the band, one row each
  set margin 2
  set spare [expr {[llength $band_rows] - 2 * $margin}]
  if {$spare < $lines} {
    utl::error FLW 722 "Band $column has $spare rows for $lines lines"
  }
  set step [expr {double($spare) / $lines}]

  foreach {stage fraction lanes} $stages {
    set lane_x [expr {[$core xMin] + int($fraction * [$core dx])}]
    foreach lane $lanes {
      set flops [lane_flops $registers $column $lane]
      set widest 0
      for {set line 0} {$line < [llength $flops]} {incr line} {
        set inst [lindex $flops $line]
        set row [lindex $band_rows [expr {$margin + int($line * $step)}]]
        set site [[$row getSite] getWidth]
        set origin [$row getOrigin]
        set width [[$inst getMaster] getWidth]
        set x [expr {[lindex $origin 0] + int(ceil(double($lane_x - [lindex $origin 0]) / $site)) * $site}]
        set x [free_x $taken [lindex $origin 1] $x $width $site]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex $origin 1]
        # Fix the register; FIRM is the database's name of DEF's FIXED
        $inst setPlacementStatus FIRM
        dict lappend taken [lindex $origin 1] [list $x [expr {$x + $width}]]
        set widest [expr {max($widest, $x + $width - $lane_x)}]
        puts $plan [format "%s,%.3f,%.3f,%s,%d,%s,%d" [$inst getName] \
          [expr {double($x) / $unit}] [expr {double([lindex $origin 1]) / $unit}] \
          [$row getOrient] $column $stage $line]
        incr placed
      }
      set lane_x [expr {$lane_x + $widest + $lane_gap}]
    }
  }
}
close $plan
puts "Slice plan: $placed registers fixed in $columns bands of $lines lines, written to $::env(TILE_SLICE_PLAN)"
