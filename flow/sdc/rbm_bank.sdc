# ============================================================================
# rbm_bank.sdc : bank partition constraints, func and shift modes
# ============================================================================

# Times in ps, loads in fF. RBM_MODE selects the mode; RBM_VIEWS leaves the
# input drivers out for timing models.
source /opt/signoff/sdc.tcl

if {[info exists ::RBM_MODE]} {
  set mode $::RBM_MODE
} else {
  set mode $::env(RBM_MODE)
}
if {$mode ni {func shift}} {
  error "rbm_bank.sdc: unknown mode '$mode'"
}
set views [expr {[info exists ::env(RBM_VIEWS)] && $::env(RBM_VIEWS)}]

# ----------------------------------------------------------------------------
# Mode settings
# ----------------------------------------------------------------------------
#                       func    shift
set period      [dict get {func 1176  shift 10000} $mode]
set scan_enable [dict get {func 0     shift 1}     $mode]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Holds the mode: scan flops and clock-gate test pins follow scan_en.
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
if {!$views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every bank input is launched by a top register and every output is
# captured by one, so each crossing is one core cycle split between the
# levels. The top's share of a plain crossing is its register's clock to
# output or setup plus about 230 um of buffered wire across the band (350 ps),
# which leaves the bank 791 ps after uncertainty. above_wm and avail also
# pass through the decide stage's bank choice before a top register, so the
# top keeps 800 ps of them and the bank drives both straight from a flop.
#                       func    shift
set input_share [dict get {func 350   shift 4000} $mode]
set plain_share [dict get {func 350   shift 4000} $mode]
set flag_share  [dict get {func 800   shift 4000} $mode]

set outside [at_mean_arrival clk]

# Hold budget at the inputs. Flat timing of top 4b with bank 4 read hold at
# the input free_lane of u_bank3 6.0 ps worse than the top alone at the fast
# corner (-4.4 against +1.6 ps), because the bank's registers take their
# clock later in the flat netlist than in the bank's own timing view; with
# revised top 2 on revised bank 2 the gap was 7.6 ps (-4.1 against +3.5 ps
# at u_bank1's pop_header inputs), after routing had taken about 18 ps of
# hold from those top paths against global route. The bank holds each input
# 20 ps before its registers' mean arrival, and the top's view of each input
# arc eases to match, so the bank's own hold repair carries what the top's
# routed clock tree and the flat netlist take.
set hold_budget 20

# Reset, watermark and status
set_input_delay  {*}$outside -max $input_share [get_ports {rst_n bank_wm*}]
set_input_delay  {*}$outside -min -$hold_budget [get_ports {rst_n bank_wm*}]
set_output_delay {*}$outside -max $plain_share [get_ports init_done]
set_output_delay {*}$outside -min 0            [get_ports init_done]

# Pop lane
set_input_delay  {*}$outside -max $input_share [get_ports {pop_valid pop_header*}]
set_input_delay  {*}$outside -min -$hold_budget [get_ports {pop_valid pop_header*}]
set_output_delay {*}$outside -max $plain_share [get_ports pop_slot*]
set_output_delay {*}$outside -min 0            [get_ports pop_slot*]

# Watermark flags into the decide stage
set_output_delay {*}$outside -max $flag_share  [get_ports {above_wm avail}]
set_output_delay {*}$outside -min 0            [get_ports {above_wm avail}]

# Free lane and its result
set_input_delay  {*}$outside -max $input_share [get_ports free_*]
set_input_delay  {*}$outside -min -$hold_budget [get_ports free_*]
set_output_delay {*}$outside -max $plain_share [get_ports {result_* ecc_*}]
set_output_delay {*}$outside -min 0            [get_ports {result_* ecc_*}]

# Scan
set_input_delay  {*}$outside -max $input_share [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min -$hold_budget [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $plain_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
