# ============================================================================
# scan_order.tcl : top chains in the order of their clock leaves
# ============================================================================

# Stitched by location before the tree, neighbours in a chain sat on
# different leaves and gated branches, and the SI hold checks, which the
# flop's Liberty keeps whatever scan_en is, took 1,661 of the tree stage's
# 3,701 hold buffers (the tree stage recorded in run 09). Each top chain
# is stitched again leaf by leaf, so that most neighbours share a leaf.
# Leaves run east through the north half and back west through the south
# half, as at placement. The flop that ended the chain at placement, which
# is no synchronizer's first stage, ends it again.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The scan flop that a net reaches, through buffers, and whether it
# reaches a scan_out port
proc scan_successor {net} {
  set queue [list $net]
  set flop ""
  set reached_out 0
  for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
    set next_queue {}
    foreach current $queue {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          set reached_out 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next_queue [[$inst findITerm Y] getNet]
        }
      }
    }
    set queue $next_queue
  }
  return [list $flop $reached_out]
}

proc centre_of_bterm {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}

proc flop_location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
               [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

foreach index {0 1} {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # Chain as stitched at placement, through any buffers that the
  # placement's repair put on it
  set chain {}
  set net [$scan_in getNet]
  while {1} {
    lassign [scan_successor $net] next reached_out
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $chain] == 0 || !$reached_out} {
    utl::error FLW 909 "Scan chain $index does not run from scan_in to scan_out."
  }
  set last [lindex $chain end]

  # Leaves and their centres
  set leaves [dict create]
  foreach inst $chain {
    if {$inst eq $last} continue
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [flop_location $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend keyed [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set ys [lsort -real [lmap item $keyed {lindex $item 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set north [lsort -real -index 1 -increasing [lmap item $keyed {if {[lindex $item 2] >= $middle} {set item} else continue}]]
  set south [lsort -real -index 1 -decreasing [lmap item $keyed {if {[lindex $item 2] < $middle} {set item} else continue}]]

  # Within a leaf, each next flop is the nearest to the one before.
  lassign [centre_of_bterm $scan_in] at_x at_y
  set order {}
  foreach item [concat $north $south] {
    set members [dict get $leaves [lindex $item 0]]
    while {[llength $members]} {
      set best 0
      set best_distance 1e12
      for {set i 0} {$i < [llength $members]} {incr i} {
        lassign [flop_location [lindex $members $i]] x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      lassign [flop_location $inst] at_x at_y
    }
  }
  lappend order $last

  # The chain starts on the net that fed the first flop at placement, so
  # that the port keeps its input buffer: started on the port's own net,
  # the chain left that buffer without a load, and scan_in[0] drove its
  # first flop with no buffer between (sign-off of run 11).
  set previous_net [[[lindex $chain 0] findITerm SI] getNet]
  set crossings 0
  set previous_leaf ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $leaf
  }
  # The last flop is the one that ended the chain at placement, so its
  # output still reaches scan_out through the placement's buffers.
  if {[lindex $order end] ne $last} {
    utl::error FLW 899 "Scan chain $index does not end on its last flop of placement."
  }
  # The divider register is clocked at the root, about 450 ps before the
  # registers around it, and its successor in the chain missed hold by
  # 139 ps at FF after the repair (run 10). A lockup latch, open while the
  # divider's clock is low, passes its shift data half a period later.
  set divider_index [lsearch -glob [lmap inst $order {$inst getName}] {u_clock_reset.divider_q*}]
  if {$divider_index >= 0} {
    set divider [lindex $order $divider_index]
    set successor [lindex $order [expr {$divider_index + 1}]]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_divider]
    $latch setLocation {*}[$divider getLocation]
    $latch setPlacementStatus PLACED
    set latch_net [odb::dbNet_create $block scan_lockup_divider_out]
    # The divider's QN also starts the cfg clock, so the latch takes the
    # copy that the divider's data buffer drives (cts_macros.tcl).
    set data_buffer [$block findInst divider_data_buffer]
    if {$data_buffer eq "NULL"} {
      utl::error FLW 919 "No divider_data_buffer beside the divider."
    }
    [$latch findITerm D] connect [[$data_buffer findITerm Y] getNet]
    [$latch findITerm CLK] connect [[$divider findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_net
    [$successor findITerm SI] disconnect
    [$successor findITerm SI] connect $latch_net
    utl::info FLW 918 "Lockup latch between [$divider getName] and [$successor getName]."
  }

  # Buffers of the old order that drive nothing now
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      if {[llength [$output getITerms]] == 1 && [[$inst findITerm A] getNet] ne "NULL"
          && [[[$inst findITerm A] getNet] getSigType] ne "CLOCK"} {
        odb::dbNet_destroy $output
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }

  utl::info FLW 910 "Scan chain $index: [llength $order] flops on [dict size $leaves] leaves, $crossings leaf changes along the chain."
}
