# vdp_top scan clock

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr { double([[$block getDieArea] yMax]) / $dbu }]

proc pin_late { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Find scan_clk's pin
# The pin drives the clk_dsp mux itself, as clk_dsp's pin does, and two branch buffers beside it.
set scan_port [$block findBTerm scan_clk]
set box [$scan_port getBBox]
set port_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
set port_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
set scan_net [$scan_port getNet]

# Find each domain's root mux and its scan input
set muxes [dict create clk_dsp u_clock_reset.u_dsp_mux.u_mux clk_bf u_clock_reset.u_bf_mux.u_mux \
  clk_apb u_clock_reset.u_apb_mux.u_mux]
set scan_pins [dict create]
dict for {clock name} $muxes {
  set mux [$block findInst $name]
  if { $mux eq "NULL" } {
    utl::error FLW 831 "no root mux $name"
  }
  foreach iterm [$mux getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      if { [$iterm getNet] eq $scan_net } {
        dict set scan_pins $clock "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { ![dict exists $scan_pins $clock] } {
    utl::error FLW 832 "root mux $name has no input on scan_clk"
  }
}

# Give the clk_bf and clk_apb muxes their own branch from the pin
# Their wires are long, the clk_bf one to the strip's north-west corner. A weak buffer at the pin
# that drove all three wires gave a 0.54 ns edge, and a strong one still cost scan_clk 45 ps
# against clk_dsp at every register, so the pin now drives the clk_dsp mux as clk_dsp's does.
set buffer_x [expr { round($port_x * $dbu) }]
set buffer_y [expr { round(($port_y - 8.0) * $dbu) }]
foreach clock {clk_bf clk_apb} {
  insert_buffer -load_pins [get_pins [dict get $scan_pins $clock]] -buffer_cell $::env(SCAN_CLOCK_BRANCH_CELL) \
    -location [list [expr { double($buffer_x) / $dbu }] [expr { double($buffer_y) / $dbu }]] \
    -buffer_name scan_branch_$clock -net_name scan_branch_$clock
}

# Measure each domain's tree behind its root mux
# On the clk_dsp side only the registers that exchange data with the other domain count: the gate
# FIFO's read side for clk_bf and the APB transfers for clk_apb, besides the reset flags. They stand
# far from the middle of the clk_dsp tree.
proc crossing_arrival { clock patterns } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
        incr count
        break
      }
    }
  }
  return [expr { $sum / $count }]
}
set partners [dict create clk_bf {u_gate_fifo.* u_dealer.* u_clock_reset.*} \
  clk_apb {u_apb_registers.* u_record_counters.* u_clock_reset.*}]
set dsp_root [pin_late [dict get $muxes clk_dsp]/X]
set tree [dict create]
set wanted [dict create]
foreach clock {clk_bf clk_apb} {
  dict set tree $clock [expr { [top_register_arrival $clock] - [pin_late [dict get $muxes $clock]/X] }]
  set partner_tree [expr { [crossing_arrival clk_dsp [dict get $partners $clock]] - $dsp_root }]

  # Aim clk_bf past its partners
  # Routed and extracted, the clk_bf registers arrived up to 0.15 ns before the top's other registers,
  # and with the partitions' latest they set scan_clk's skew over both levels at 0.50 ns. The gate
  # FIFO's crossings keep their hold by the hold ECO, which times shift.
  set partner_tree [expr { $partner_tree + [dict get {clk_bf 0.1 clk_apb 0.0} $clock] }]
  dict set wanted $clock [expr { $partner_tree - [dict get $tree $clock] }]
  utl::info FLW 833 [format "%s tree %.3f ns behind its mux, its clk_dsp partners %.3f ns" \
    $clock [dict get $tree $clock] $partner_tree]
}

# Delay scan_clk into the shorter trees
# In shift, scan_clk reaches every domain through its root mux and that domain's own tree, and the
# trees differ by up to 2 ns, which would turn every crossing and every port of another domain into a
# hold miss. Buffers in front of the scan inputs of the clk_bf and clk_apb muxes make up the
# difference in shift alone, and leave the functional clocks as they are. The clk_bf chain is rounded
# up to the next buffer, since the gate FIFO's clk_dsp synchronizers arrive up to 0.1 ns after the
# mean of their partners and are the first to miss hold. The clk_apb chain may end up to 50 ps short,
# since its registers are the latest of the top in shift and its few crossings keep ample hold.
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_balance -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_balance]
set reference [pin_late [dict get $scan_pins clk_dsp]]
foreach clock {clk_bf clk_apb} {
  set pin [dict get $scan_pins $clock]
  set delay [dict get $wanted $clock]
  lassign [[$block findInst [dict get $muxes $clock]] getLocation] mux_x mux_y
  set count 0
  set short [dict get {clk_bf 0.0 clk_apb 0.05} $clock]
  while { [pin_late $pin] - $reference < $delay - $short && $count < 60 } {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(SCAN_CLOCK_DELAY_CELL) \
      -location [list [expr { double($mux_x) / $dbu }] [expr { double($mux_y) / $dbu }]] \
      -buffer_name scan_delay_$clock -net_name scan_delay_$clock
    estimate_parasitics -placement
    incr count
  }
  utl::info FLW 834 [format "scan_clk into %s: %d buffers, %.3f ns later than into clk_dsp (tree difference %.3f ns)" \
    $clock $count [expr { [pin_late $pin] - $reference }] $delay]
}
delete_clock [get_clocks scan_balance]
set_case_analysis 0 [get_ports scan_clk]
