# Synthesis
yosys -import

set out $::env(FLOW_DIR)
set cell_lib $::env(LIB_SLOW)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# Read kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $::env(SRAM_LIBS) { read_liberty -lib $lib }

# Read the RTL
# The SRAM wrappers set the kit model's VERBOSE parameter, which the Liberty view lacks,
# so that override is only a warning here.
puts "synth: reading [llength $::env(RTL_FILES)] files"
read_slang --threads $::env(THREADS) --top gannat_cpr -D SYNTHESIS \
  -Wno-error=undefined-param-override {*}$::env(RTL_FILES)
hierarchy -check -top gannat_cpr
chformal -remove
delete t:\$print

# Elaborate and optimize without ABC
puts "synth: elaborating"
synth -flatten -noabc -booth -top gannat_cpr

# Name each flip-flop after its output bit, so equivalence can pair registers
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flip-flops
puts "synth: mapping flip-flops"
# Enable flops are left out because their scan twin (sedfxtp) costs 0.39 ns at the slow corner.
dfflibmap -liberty $cell_lib {*}$dont_use -dont_use sky130_fd_sc_hd__edfxtp_1 -dont_use sky130_fd_sc_hd__edfxbp_1
opt
setundef -zero

# Map logic for delay at the slow corner
puts "synth: mapping logic"
# The script maps for delay and then sizes gates against 8.0 ns, which leaves the
# uncertainty, derates, flop overhead, scan mux and about 1 ns of wire out of 11.1 ns.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 5"
close $file
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D 8000 \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-c"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Check and report
tee -o $out/synth_check.rpt check -assert -mapped
tee -o $out/synth_stat.rpt stat -liberty $cell_lib {*}[concat {*}[lmap lib $::env(SRAM_LIBS) {list -liberty $lib}]]

set stat [open $out/synth_stat.rpt]
puts "synth: [lindex [regexp -inline {Chip area for module [^\n]*} [read $stat]] 0]"
close $stat
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
