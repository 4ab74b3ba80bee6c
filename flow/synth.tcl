yosys -import

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty -liberty $lib
}

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(SLOW_LIBS)

read_slang -D SYNTHESIS --top $::env(DESIGN_TOP) --keep-hierarchy --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_TOP)

# Arrays become registers here, one word per element. Left to synth, the memory passes merge
# an array's write ports into wider words, and the registers take the wide words' names:
# the seven 16-bit counters of the core registers came out as count[0][0..63] and
# count[1][0..47], so the register named count[1][0] held element 4, and the sign-off's
# comparison with the RTL, which matches registers by name, found them different.
yosys proc
opt_clean
memory -nowiden

# keep every module, so that fences and SDC patterns can find units by instance path
synth -top $::env(DESIGN_TOP) -noabc
opt -purge
splitnets
yosys rename -wire t:*DFF*

# flops to DFFHQN only, which the floorplan swaps for their scan twins
dfflibmap {*}$liberty {*}$dont_use
opt

setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use \
  -constr $::env(STAGE_DIR)/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER_CELL)

tee -o $::env(REPORT_DIR)/1_synth_check.txt check
tee -o $::env(REPORT_DIR)/1_synth_stat.txt stat -top $::env(DESIGN_TOP) {*}$liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(OUTPUT)
