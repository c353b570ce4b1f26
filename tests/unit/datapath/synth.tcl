# Datapath synthesis for early timing and size
yosys -import

set out $::env(SYNTH_DIR)
set taps $::env(CANCEL_TAPS)
set delay_ps $::env(ABC_DELAY_PS)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use {-dont_use sky130_fd_sc_hd__probe_p_8 -dont_use sky130_fd_sc_hd__probec_p_8 -dont_use sky130_fd_sc_hd__lpflow_*}

# Read the kit cells as black boxes and the datapath
read_liberty -lib $cell_lib
set files {}
foreach name {cpr_pkg clock_gate late_mux carry_save prefix_adder qam_slicer sincos_rom derotator tap_rotator xtalk_canceller phase_detector
              loop_filter stream_nco pilot_reader cpr_datapath} {
  lappend files rtl/$name.sv
}
puts "synth: CANCEL_TAPS $taps, ABC target $delay_ps ps"
read_slang --top cpr_datapath -G CANCEL_TAPS=$taps {*}$files
hierarchy -check -top cpr_datapath

# Elaborate and optimize without ABC, as the block's flow does
synth -flatten -noabc -booth -top cpr_datapath
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flip-flops, without enable flops
dfflibmap -liberty $cell_lib {*}$dont_use -dont_use sky130_fd_sc_hd__edfxtp_1 -dont_use sky130_fd_sc_hd__edfxbp_1
opt
setundef -zero

# Map logic for delay at the slow corner
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 5"
close $file
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $delay_ps \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-c"

# Clean up, report and write
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
tee -o $out/check.rpt check -assert -mapped
tee -o $out/stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/netlist.v
