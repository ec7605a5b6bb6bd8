# SPARE CELLS
# Islands of spare cells beside each unit of the top's own logic, so that a
# later change of that logic can go in on metal alone (doc/floorplan.rst,
# Spare cells, gives the mix and the places).
#
# This runs after global placement and before the scan chains are stitched, so
# that the spare flops join the chains by location like every other flop, and
# before repair and detailed placement, which legalize the spares with the rest.
#
# - Spare gates have every input on the island's tie-low net and no output
#   net. They are dont_touch on the instance only: the tie net stays free, so
#   that a later ECO can clear dont_touch on the spare it takes and move that
#   spare's inputs off the tie net.
# - Spare flops are scan flops with D on the tie-low net, SE on the scan enable
#   net of their clock's own flops, and CLK on the ungated net of their clock
#   port, never on a branch behind a clock gate. They are not dont_touch, since
#   a dont_touch flop stops the clock tree builder.
# - Every spare keeps the name it gets here for the life of the base, because
#   an ECO takes a spare by its name and the frozen check counts cells by name.

source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# The gates of every island: a master and the short name that the instance
# name carries. Two-input NAND, NOR, AND and OR, AOI21 and OAI21, AO22 for a
# 2:1 selection, XOR2, an inverter, a hold delay cell and two buffers, which
# can split a net that already has the fanout limit's 32 loads.
set ::spare_gates {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  hold HB1xp67_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R
  buf4 BUFx4_ASAP7_75t_R
}
set ::spare_flop_master SDFHx1_ASAP7_75t_R
set ::spare_tie_master TIELOx1_ASAP7_75t_R

# ISLANDS
# name, anchor, offset from the anchor in um, clocks of its spare flops.
# An anchor is the median place of the scan flops whose names match a pattern
# (and that sit on a gated or the ungated clock branch, where given), or the
# place of one named register or port. The top's logic islands carry a flop of
# each clock, because both trees cover that area; the edge channels hold only
# core_clk registers and the south strip's two islands stand by the clock roots
# and port buffers of one clock each.
set ::spare_islands {
  reg_root   {flops u_ahb_registers.* root}      {0 -4}   {core_clk fabric_clk}
  reg_gated  {flops u_ahb_registers.* gated}     {8 4}    {core_clk fabric_clk}
  seq_root   {flops u_stripe_sequencer.* root}   {0 -4}   {core_clk fabric_clk}
  seq_gated  {flops u_stripe_sequencer.* gated}  {0 4}    {core_clk fabric_clk}
  sensor     {flops u_sensor_readout.* any}      {0 -3}   {core_clk fabric_clk}
  reset      {flops u_core_reset.* any}          {4 2}    {core_clk fabric_clk}
  south_core {port core_clk}                     {-4 3}   {core_clk}
  south_ahb  {port ahb_hwdata[16]}               {0 3}    {fabric_clk}
  west_1     {inst {west_taken\[1\]$_DFF_P_}}    {0 -4}   {core_clk}
  west_2     {inst {west_taken\[2\]$_DFF_P_}}    {0 4}    {core_clk}
  east_1     {inst {east_taken\[1\]$_DFF_P_}}    {-3 0}   {core_clk}
  east_2     {inst {east_taken\[2\]$_DFF_P_}}    {-3 0}   {core_clk}
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc spare_anchor {island anchor} {
  set block [ord::get_db_block]
  switch [lindex $anchor 0] {
    flops {
      lassign $anchor kind pattern branch
      set xs {}
      set ys {}
      foreach inst [scan_flops] {
        if {![string match $pattern [$inst getName]]} {
          continue
        }
        set on_root [expr {[llength [[[$inst findITerm CLK] getNet] getBTerms]] > 0}]
        if {($branch eq "root" && !$on_root) || ($branch eq "gated" && $on_root)} {
          continue
        }
        lassign [inst_center $inst] x y
        lappend xs $x
        lappend ys $y
      }
      if {$xs eq ""} {
        utl::error FLW 960 "Spare island $island: no scan flop matches $pattern on the $branch branch"
      }
      return [list [spare_median $xs] [spare_median $ys]]
    }
    port {
      set bterm [$block findBTerm [lindex $anchor 1]]
      if {$bterm eq "NULL"} {
        utl::error FLW 961 "Spare island $island: no port [lindex $anchor 1]"
      }
      return [bterm_center $bterm]
    }
    inst {
      set inst [$block findInst [lindex $anchor 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 962 "Spare island $island: no instance [lindex $anchor 1]"
      }
      return [inst_center $inst]
    }
  }
  utl::error FLW 963 "Spare island $island: unknown anchor $anchor"
}

# The sensor's keep-out is the sensor and its 4 um halo (doc/floorplan.rst,
# Sensor). An island whose cells would come within 1.5 um of it moves to the
# nearest side outside but the west, where the keep-out abuts the combiner.
# The island is then kept inside the core.
proc spare_center {island anchor offset} {
  set block [ord::get_db_block]
  lassign [spare_anchor $island $anchor] x y
  lassign $offset dx dy
  set x [expr {$x + [dbu $dx]}]
  set y [expr {$y + [dbu $dy]}]

  set sensor [[$block findInst u_sensor] getBBox]
  set margin [dbu 7.8]
  set x0 [expr {[$sensor xMin] - $margin}]
  set x1 [expr {[$sensor xMax] + $margin}]
  set y0 [expr {[$sensor yMin] - $margin}]
  set y1 [expr {[$sensor yMax] + $margin}]
  if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
    set moves [list [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }

  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + [dbu 1], min([$core xMax] - [dbu 1], $x))}]
  set y [expr {max([$core yMin] + [dbu 1], min([$core yMax] - [dbu 1], $y))}]
  return [list $x $y]
}

# The ungated net of a clock: the net of its port, which the domain's
# ungated registers share until the tree is built.
proc spare_clock_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers == 0} {
    utl::error FLW 964 "No scan flop is clocked from the net of $port, so its ungated net is unknown"
  }
  return $net
}

proc spare_scan_enable_net {clock_net} {
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [[$inst findITerm SE] getNet]
    }
  }
  utl::error FLW 965 "No scan flop on [$clock_net getName]"
}

proc make_spare {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 966 "Spare $name could not be created"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_spare_islands {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set masters {}
  foreach master [concat [dict values $::spare_gates] $::spare_flop_master $::spare_tie_master] {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      utl::error FLW 967 "No master $master for the spare cells"
    }
    dict set masters $master $found
  }

  # Cells of an island stand on a grid around its center, which detailed
  # placement legalizes: 4 columns 1.5 um apart and rows 0.54 um apart, or 2
  # columns 1.2 um apart on every row beside a link register, whose channel is
  # about 3 um wide or 4 um tall.
  set gates 0
  set flops 0
  foreach {island anchor offset clocks} $::spare_islands {
    lassign [spare_center $island $anchor $offset] cx cy
    if {[string match {inst *_taken*} $anchor]} {
      lassign [list 2 [dbu 1.2] [dbu 0.27]] columns pitch_x pitch_y
    } else {
      lassign [list 4 [dbu 1.5] [dbu 0.54]] columns pitch_x pitch_y
    }
    set slot 0
    set places {}
    set count [expr {[llength $::spare_gates] / 2 + [llength $clocks] + 1}]
    set rows [expr {($count + $columns - 1) / $columns}]
    for {set i 0} {$i < $count} {incr i} {
      set column [expr {$i % $columns - ($columns - 1) / 2.0}]
      set row [expr {$i / $columns - ($rows - 1) / 2.0}]
      lappend places [list [expr {round($cx + $column * $pitch_x)}] [expr {round($cy + $row * $pitch_y)}]]
    }

    lassign [lindex $places $slot] x y
    incr slot
    set tie [make_spare $block [dict get $masters $::spare_tie_master] "spare_${island}_tie" $x $y]
    set tie_net [odb::dbNet_create $block "spare_${island}_tie_lo"]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1

    foreach {short master} $::spare_gates {
      lassign [lindex $places $slot] x y
      incr slot
      set inst [make_spare $block [dict get $masters $master] "spare_${island}_$short" $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      incr gates
    }

    foreach clock $clocks {
      set clock_net [spare_clock_net $clock]
      lassign [lindex $places $slot] x y
      incr slot
      set short [string map {_clk ""} $clock]
      set inst [make_spare $block [dict get $masters $::spare_flop_master] "spare_${island}_flop_$short" $x $y]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect [spare_scan_enable_net $clock_net]
      [$inst findITerm CLK] connect $clock_net
      incr flops
    }
    utl::info FLW 968 "Spare island $island at [format %.2f [um $cx]] [format %.2f [um $cy]] um: [expr {$slot - 1}] spares"
  }
  utl::info FLW 969 "Spare cells: $gates gates and $flops flops in [expr {[llength $::spare_islands] / 4}] islands"
}

make_spare_islands
