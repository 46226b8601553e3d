# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# MODE
# Functional mode: the root muxes pass the functional clocks and every flop captures its data
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# READ PORT
set_input_delay {*}$core -max 410 [get_ports {rd_req_ready rd_ret_valid rd_ret_id* rd_ret_data* rd_ret_meta*}]
set_input_delay {*}$core -min 0 [get_ports {rd_req_ready rd_ret_valid rd_ret_id* rd_ret_data* rd_ret_meta*}]
set_output_delay {*}$core -max 410 [get_ports {rd_req_valid rd_req_kind rd_req_addr* rd_req_id* rd_ret_ready}]
set_output_delay {*}$core -min 0 [get_ports {rd_req_valid rd_req_kind rd_req_addr* rd_req_id* rd_ret_ready}]

# WRITE PORT
set_input_delay {*}$core -max 410 [get_ports wr_ready]
set_input_delay {*}$core -min 0 [get_ports wr_ready]
set_output_delay {*}$core -max 410 [get_ports {wr_valid wr_addr* wr_sector_en* wr_data*}]
set_output_delay {*}$core -min 0 [get_ports {wr_valid wr_addr* wr_sector_en* wr_data*}]

# SNOOP PORT
set_input_delay {*}$core -max 500 [get_ports {snp_valid snp_addr*}]
set_input_delay {*}$core -min 0 [get_ports {snp_valid snp_addr*}]

# TRANSLATION SWAP PORT
set_input_delay {*}$core -max 360 [get_ports {ts_ack_valid ts_ack_ok}]
set_input_delay {*}$core -min 0 [get_ports {ts_ack_valid ts_ack_ok}]
set_output_delay {*}$core -max 360 [get_ports {ts_req_valid ts_req_page* ts_req_old* ts_req_new*}]
set_output_delay {*}$core -min 0 [get_ports {ts_req_valid ts_req_page* ts_req_old* ts_req_new*}]

# AHB-LITE PORT
set_input_delay {*}$fabric -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# SCAN PORTS
# In functional mode the chains only see their own clock: the last chain is the fabric
# domain's and every other chain is in the core domain. The tester holds the scan pins in this
# mode, so 100 ps are given outside; the slices' views still time their scan inputs, which
# reach the far slices over up to 400 um from the north edge.
set chains [expr {[llength [get_ports scan_in*]]}]
set fabric_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
# scan_clk is idle here, where the root muxes do not select it, and gets the scan budget
set_input_delay {*}$core -max 100 [get_ports scan_clk]
set_input_delay {*}$core -min 0 [get_ports scan_clk]
set_input_delay {*}$fabric -max 1000 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 1000 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# RESETS
# Both reset pins are asynchronous and reach only the first stages of the reset
# synchronizers, in both domains. They are launched at time 0 of core_clk only to give their
# paths a start; the bound of one core cycle below governs them. The launch has no reference
# pin, whose clock arrival would count against that bound (-176.4 ps after the top's tree).
set_input_delay -clock core_clk 0 [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The synchronizers take either edge of a reset at any time, so there is no hold requirement
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The job queue, the completion queue and the register handshake are the only crossings
# between core_clk and fabric_clk: Gray pointers and the request and acknowledge go into
# two-flop synchronizers, and the queue words and handshake data are held stable while the
# other side reads them. A path from one side's registers in these units to the other clock
# is bounded to one core cycle without clock latency, and has no hold check because the
# clocks are asynchronous.
proc launched_by {clock units} {
  set registers {}
  foreach cell [all_registers -clock $clock -cells] {
    foreach unit $units {
      if {[string match $unit [get_full_name $cell]]} {
        lappend registers $cell
        break
      }
    }
  }
  return $registers
}
set crossing_units {u_job_queue/* u_cpl_queue/* u_reg_handshake/*}
set from_fabric [launched_by fabric_clk $crossing_units]
set from_core [launched_by core_clk $crossing_units]

# Fabric-side pointers, request and held words into the core side
set_max_delay 909 -ignore_clock_latency -from $from_fabric -to [get_clocks core_clk]
# No hold check from the fabric side into the core side, which is asynchronous to it
set_false_path -hold -from $from_fabric -to [get_clocks core_clk]
# Core-side pointers, acknowledge and held words into the fabric side
set_max_delay 909 -ignore_clock_latency -from $from_core -to [get_clocks fabric_clk]
# No hold check from the core side into the fabric side, which is asynchronous to it
set_false_path -hold -from $from_core -to [get_clocks fabric_clk]
