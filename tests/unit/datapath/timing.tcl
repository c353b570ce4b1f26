# Datapath timing at the slow corner, before placement
set out $::env(SYNTH_DIR)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $out/netlist.v
link_design cpr_datapath

# clk_core with the specification's uncertainty and 5% OCV
create_clock -name clk_core -period 11.111 [get_ports clk]
set_clock_uncertainty -setup 0.334 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Inputs come from registers of the neighbouring units, except advance_next and
# sample_valid, which follow dec_ready (5.0 ns at the port) through two and
# three gates.
set registered [get_ports {advance lane_word* restart pilot_rd_data* qam_order* loop_cm* loop_dm* detect_sel*
                            lms_step* lms_enable cancel_enable acq_length* reacquire rst_n scan_en}]
set_input_delay 1.0 -clock clk_core $registered
set_input_delay 5.8 -clock clk_core [get_ports advance_next]
set_input_delay 6.3 -clock clk_core [get_ports sample_valid]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [delete_from_list [all_inputs] [get_ports clk]]

# The reset and scan enable trees are built by the block's flow and checked
# there; unbuffered here they would only measure their own fanout.
set_false_path -from [get_ports {rst_n scan_en}]

# The pilot read request meets the macros' address setup; the rest ends in registers.
set_output_delay 3.0 -clock clk_core [get_ports {pilot_rd_en pilot_rd_addr*}]
set_output_delay 1.0 -clock clk_core [get_ports {out_valid out_word* tracking cm_freq* dm_freq*}]
set_load 0.01 [all_outputs]

# worst path into each stage's registers
proc stage_report {label patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[string match "sky130_fd_sc_hd__df*" [get_property $cell ref_name]]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells] == 0} {
    puts "TIMING $label: no registers match $patterns"
    error "no registers for $label"
  }
  foreach {kind from} [list registers [all_registers] inputs [all_inputs]] {
    set paths [find_timing_paths -from $from -to $cells -path_delay max -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts [format "TIMING %-22s %-9s slack %7.3f ns  registers %5d  from %s to %s" $label $kind $slack \
              [llength $cells] $start $end]
    }
  }
}

stage_report "6 NCO" {*phase_s6_q*}
stage_report "7 lookup" {*cosine_s7_q* *sine_s7_q*}
stage_report "8 partial products" {*_s8_q*}
stage_report "9 final adds" {*_s0_q*}
stage_report "1 tentative and taps" {*_s1_q*}
stage_report "2 final slice" {*_s2_q*}
stage_report "3 detector" {*detect_s3_q* *state_q* *acq_count_q*}
stage_report "4 loop errors" {*error_s4_q* *valid_s4_q*}
stage_report "5 loop filters" {*prop_s5_q* *freq_q*}
stage_report "LMS 3 error" {*error_i_s3_q* *error_q_s3_q* *aggressor_s3_q* *lms_victim_q* *lms_slot_q*}
stage_report "LMS 5 gradient" {*gradient_*_s5_q*}
stage_report "LMS 6 taps" {*acc_i_q* *acc_q_q*}

puts "TIMING clock gates and ports"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -through [get_pins -hierarchical */GATE] -format end
report_checks -path_delay max -to [get_ports {pilot_rd_en pilot_rd_addr*}] -format end
report_tns
report_wns
