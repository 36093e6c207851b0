# SPEED GRADE 1100 MHZ
# The constraints of the 1100 MHz speed grade: those of release 1.2 with the
# core clock at 909 ps. The crossings, the reset wire and the scan ports'
# functional budget follow that period (Specification, Speed grade 1100 MHz).
# The release's constraints stay unchanged beside this file.
source /opt/signoff/sdc.tcl

# MODE
# func and shift are the sign-off modes. The flow times func with scan_en left
# free (flow), so that the shift paths between scan flops get hold repair.
set mode $::env(SDC_MODE)
if {$mode ni {func shift flow}} {
  error "SDC_MODE is $mode, expected func, shift or flow"
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 909
  set hclk_period 2500
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional mode holds scan_en low, so the scan muxes and clock-gate test
  # enables are off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high, so every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Both sign-off modes hold scan_en by case analysis, so neither times a
  # path from it. The flow mode leaves it free and gives it an input delay
  # on each clock (SCAN, below), so that hold repair sees the scan-enable
  # network: the SE pin of every scan flop and the test enable of every
  # clock gate. Its setup is left out of repair, because the clock
  # crossings' max delay would hold it to one core cycle, while scan_en
  # changes only with both clocks stopped.
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
# Late side of the same typical-only macro views.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the registers. Before the
# clock tree is built that is the ideal edge; the flow sources this file
# again once the tree exists.
proc port_budget {clock pattern max} {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  set_input_delay {*}$outside -max $max $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $max $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# DEMAPPER INPUT (clk)
port_budget clk in_* 400

# LDPC DRAIN (clk)
port_budget clk ldpc_* 450

# UCI DRAIN (clk)
port_budget clk uci_* 500

# AHB-LITE (hclk)
port_budget hclk ahb_* 1100

# SCAN (hclk for chain 0, clk for the others)
# The stitching gives the AHB registers the first chain, so its two ports
# count from hclk.
set scan_budget [expr {0.4 * $clk_period}]
port_budget hclk {scan_in[0] scan_out[0]} $scan_budget
port_budget clk {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15]} $scan_budget
port_budget clk {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]} $scan_budget

# In the flow mode scan_en counts from the mean arrival of each clock, with
# the scan ports' budget, so that the flops of each domain get its hold
# check; the hold checks across the domains are false paths (CLOCK
# CROSSINGS).
if {$mode eq "flow"} {
  foreach clock {clk hclk} extra {{} -add_delay} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $scan_budget {*}$extra [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
  }
}

# RESETS
# rst_n and hresetn are asynchronous and each enters a three-stage
# synchroniser in its own domain. A zero input delay on that domain's clock makes the wire
# to the first stage a timed path, and the bound below replaces its setup
# check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
# Only the wire from rst_n to its first synchroniser stage is bounded, by one
# clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The first synchroniser stage of rst_n may see the pin change at any time,
# so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# Only the wire from hresetn to its first synchroniser stage is bounded, by
# one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
# The first synchroniser stage of hresetn may see the pin change at any time,
# so it has no hold requirement.
set_false_path -hold -from [get_ports hresetn]

# CLOCK CROSSINGS
# clk and hclk are unrelated. Every path between them ends at a two-flop
# synchroniser or carries configuration held stable while a synchronised
# request is pending, so each is bounded by the clk period without latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound for the crossings from the AHB side into the core.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Edges of unrelated clocks have no fixed order, so a hold check across them
# means nothing. The synchronisers take care of the timing instead.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Hold across the crossings from the AHB side, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
