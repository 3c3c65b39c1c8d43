# ECO 1 of release 1.4: software clear of the underrun count, and ID revision 0x01 (eco/README.rst)

set scan_flop sg13g2_sdfrbpq_1

# inputs of the new logic
set index [lmap bit {0 1 2 3 4 5 6 7 8 9} {register_net "u_registers.aw_index_q\[$bit\]"}]
set strobe [register_net {u_registers.w_strobe_q[0]}]
set data [register_net {u_registers.w_data_q[0]}]
set response_valid [output_port_net s_axil_bvalid]
set response_ready [input_port_net s_axil_bready]
set read_valid [input_port_net s_axil_arvalid]
set read_ready [output_port_net s_axil_arready]
set read_address [lmap bit {2 3 4 5 6 7 8 9 10 11} {input_port_net "s_axil_araddr\[$bit\]"}]

# The register block's reset is synchronous, and the bvalid output gate takes it beside b_valid_q.
set response_gate [[$response_valid getFirstOutput] getInst]
set axil_reset {}
foreach iterm [$response_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne [register_net u_registers.b_valid_q]} {
    set axil_reset [$iterm getNet]
  }
}

# AXI registers
set clear_req [eco_cell $scan_flop {u_registers.clear_req_q$_DFF_P_} {Q u_registers.clear_req_q}]
set clear_pend [eco_cell $scan_flop {u_registers.clear_pend_q$_DFF_P_} {Q u_registers.clear_pend_q}]
set ack_meta [eco_cell $scan_flop {u_registers.u_clear_ack_sync.sync_meta$_DFF_P_} {Q u_registers.u_clear_ack_sync.sync_meta}]
set ack_out [eco_cell $scan_flop {u_registers.u_clear_ack_sync.sync_out$_DFF_P_} {Q u_registers.u_clear_ack_sync.sync_out}]
set axil_registers [list $clear_req $clear_pend $ack_meta $ack_out]
set axil_anchor [mean_center [list [register u_registers.b_valid_q] [register {u_registers.aw_index_q[3]}] [register {u_registers.w_data_q[0]}]]]
foreach register $axil_registers {
  place_near $register $axil_anchor
}
set tie [eco_cell sg13g2_tiehi u_registers.eco_clear_tie {L_HI u_registers.eco_clear_reset_b}]
place_near $tie [mean_center $axil_registers]

# video registers, beside the count registers at the north edge
set count_registers {}
foreach name {underruns underrun_gray} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend count_registers [register "u_egress.$name\[$bit\]"]
  }
}
set req_meta [eco_cell $scan_flop {u_egress.u_clear_sync.sync_meta$_DFF_PN0_} {Q u_egress.u_clear_sync.sync_meta}]
set req_out [eco_cell $scan_flop {u_egress.u_clear_sync.sync_out$_DFF_PN0_} {Q u_egress.u_clear_sync.sync_out}]
set ack [eco_cell $scan_flop {u_egress.clear_ack_q$_DFF_PN0_} {Q u_egress.clear_ack_q}]
set vid_registers [list $req_meta $req_out $ack]
set vid_anchor [mean_center $count_registers]
foreach register $vid_registers {
  place_near $register $vid_anchor
}

# Every clk_vid leaf near the count registers already drives eight sinks, the library's fanout limit,
# and the clk_axil leaves there have room for three, so each domain gets a leaf of its own on the branch
# of the nearest leaf.
set axil_leaf [add_clock_leaf u_registers.* [mean_center $axil_registers]]
set vid_leaf [add_clock_leaf u_egress.underrun* [mean_center $vid_registers]]

# resets and scan enables from neighbours with room on their nets
foreach register $axil_registers {
  set point [center $register]
  move_pin $register CLK $axil_leaf
  move_pin $register RESET_B [net_named u_registers.eco_clear_reset_b]
  move_pin $register SCE [nearest_spare_net u_registers.* SCE $point]
}
foreach register $vid_registers {
  set point [center $register]
  move_pin $register CLK $vid_leaf
  move_pin $register RESET_B [nearest_spare_net u_egress.underrun* RESET_B $point]
  move_pin $register SCE [nearest_spare_net u_egress.underrun* SCE $point]
}

# write decode: response accepted for a write of 1 to UNDERRUN (index 0x008) with strobe 0
eco_cell sg13g2_nor4_1 u_registers.eco_clear_index_0 [list A [lindex $index 0] B [lindex $index 1] C [lindex $index 2] D [lindex $index 4] Y u_registers.eco_clear_index_low]
eco_cell sg13g2_nor4_1 u_registers.eco_clear_index_1 [list A [lindex $index 5] B [lindex $index 6] C [lindex $index 7] D [lindex $index 8] Y u_registers.eco_clear_index_high]
eco_cell sg13g2_and4_1 u_registers.eco_clear_index_2 [list A u_registers.eco_clear_index_low B u_registers.eco_clear_index_high C [lindex $index 3] D $strobe X u_registers.eco_clear_index]
eco_cell sg13g2_nand4_1 u_registers.eco_clear_write_0 [list A $data B $response_valid C $response_ready D u_registers.eco_clear_index Y u_registers.eco_clear_write_n]
eco_cell sg13g2_nor2_1 u_registers.eco_clear_write_1 [list A u_registers.eco_clear_write_n B [lindex $index 9] Y u_registers.clear_write]

# request and waiting clear: req = rst_n & ~ack & (req | write | pend), pend = rst_n & busy & (write | pend)
eco_cell sg13g2_inv_1 u_registers.eco_clear_reset [list A $axil_reset Y u_registers.eco_axil_reset]
eco_cell sg13g2_nor2_1 u_registers.eco_clear_wanted [list A u_registers.clear_write B u_registers.clear_pend_q Y u_registers.eco_clear_wanted_n]
eco_cell sg13g2_nor2b_1 u_registers.eco_clear_idle [list A u_registers.clear_req_q B_N u_registers.eco_clear_wanted_n Y u_registers.eco_clear_none]
eco_cell sg13g2_nor3_1 u_registers.eco_clear_req_next [list A u_registers.eco_clear_none B u_registers.u_clear_ack_sync.sync_out C u_registers.eco_axil_reset Y u_registers.eco_clear_req_d]
eco_cell sg13g2_nor2_1 u_registers.eco_clear_busy [list A u_registers.clear_req_q B u_registers.u_clear_ack_sync.sync_out Y u_registers.eco_clear_busy_n]
eco_cell sg13g2_nor3_1 u_registers.eco_clear_pend_next [list A u_registers.eco_clear_busy_n B u_registers.eco_clear_wanted_n C u_registers.eco_axil_reset Y u_registers.eco_clear_pend_d]
move_pin $clear_req D [net_named u_registers.eco_clear_req_d]
move_pin $clear_pend D [net_named u_registers.eco_clear_pend_d]

# handshake registers across the domains
move_pin $req_meta D [net_named u_registers.clear_req_q]
move_pin $req_out D [net_named u_egress.u_clear_sync.sync_meta]
move_pin $ack D [net_named u_egress.u_clear_sync.sync_out]
move_pin $ack_meta D [net_named u_egress.clear_ack_q]
move_pin $ack_out D [net_named u_registers.u_clear_ack_sync.sync_meta]

# ID bit 0: the read data register loads 1 on a read of index 0
eco_cell sg13g2_nor4_1 u_registers.eco_id_index_0 [list A [lindex $read_address 0] B [lindex $read_address 1] C [lindex $read_address 2] D [lindex $read_address 3] Y u_registers.eco_id_index_low]
eco_cell sg13g2_nor4_1 u_registers.eco_id_index_1 [list A [lindex $read_address 4] B [lindex $read_address 5] C [lindex $read_address 6] D [lindex $read_address 7] Y u_registers.eco_id_index_mid]
eco_cell sg13g2_nor2_1 u_registers.eco_id_index_2 [list A [lindex $read_address 8] B [lindex $read_address 9] Y u_registers.eco_id_index_high]
eco_cell sg13g2_and4_1 u_registers.eco_id_read [list A u_registers.eco_id_index_low B u_registers.eco_id_index_mid C u_registers.eco_id_index_high D $read_valid X u_registers.eco_id_early]

# The new path from s_axil_araddr is three gates short of the read multiplexer it bypasses and held by
# 37 ps at the fast corner, so a delay cell gives it back the hold margin of the other read data bits.
eco_cell sg13g2_dlygate4sd1_1 u_registers.eco_id_hold [list A u_registers.eco_id_early X u_registers.eco_id_hit]
set read_data [register {u_registers.r_data_q[0]}]
set read_data_d [pin_net $read_data D]
eco_cell sg13g2_a21o_1 u_registers.eco_id_bit [list A1 u_registers.eco_id_hit A2 $read_ready B1 $read_data_d X u_registers.eco_id_d]
move_pin $read_data D [net_named u_registers.eco_id_d]

# clear pulse, one copy for each eight count registers, nearest first
set sorted [lsort -command {apply {{a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $count_registers]
set groups {}
for {set first 0} {$first < [llength $sorted]} {incr first 8} {
  lappend groups [lrange $sorted $first [expr {$first + 7}]]
}
set copy 0
foreach group $groups {
  set clear [eco_cell sg13g2_nor2b_1 u_egress.eco_clear_$copy [list A u_egress.clear_ack_q B_N u_egress.u_clear_sync.sync_out Y u_egress.clear_$copy]]
  place_near $clear [mean_center $group]
  foreach register $group {
    set name [string map {\\ {}} [regsub {\$.*$} [$register getName] {}]]
    regexp {^u_egress\.(\w+)\[(\d+)\]$} $name -> word bit
    set gate [eco_cell sg13g2_nor2b_1 u_egress.eco_${word}_clear_$bit [list A u_egress.clear_$copy B_N [pin_net $register D] Y u_egress.eco_${word}_d_$bit]]
    move_pin $register D [net_named u_egress.eco_${word}_d_$bit]
  }
  incr copy
}

# logic beside the registers that it feeds or reads
foreach cell $eco_new_cells {
  if {[$cell getPlacementStatus] ne "NONE"} continue
  set neighbours {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst getPlacementStatus] ne "NONE" && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        lappend neighbours $inst
      }
    }
  }
  place_near $cell [mean_center $neighbours]
}

# scan: the AXI registers into a chain of the register block, the video ones beside the count
stitch_into_chain $axil_registers u_registers.*
stitch_into_chain $vid_registers u_egress.underrun*
