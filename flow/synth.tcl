# ----------------------------------------------------------------------
# synth.tcl
# Yosys synthesis against the slow-corner library
# ----------------------------------------------------------------------

yosys -import

set top       $::env(TOP)
set stage_dir $::env(STAGE_DIR)
set cell_lib  $::env(SLOW_CELL_LIB)

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}

# ======================================================================
# Read
# ======================================================================

# Kit cells and the SRAM stay black boxes from their Liberty views
read_liberty -lib -overwrite $cell_lib
foreach lib $::env(SLOW_MACRO_LIBS) {
    read_liberty -lib -overwrite $lib
}

set slang_args [list --top $top --ignore-assertions]
if {$::env(TILES_PER_ROW) ne ""} {
    lappend slang_args -G TILES_PER_ROW=$::env(TILES_PER_ROW)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ======================================================================
# Generic synthesis
# ======================================================================

synth -top $top -flatten {*}$::env(SYNTH_ARGS) -run :fine
synth -top $top -flatten {*}$::env(SYNTH_ARGS) -noabc \
    -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Register names follow the RTL so that equivalence matches them by name
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ======================================================================
# Mapping
# ======================================================================

dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints [file join $stage_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use \
    -constr $constraints -D $::env(ABC_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ======================================================================
# Write
# ======================================================================

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $stage_dir $top.v]
tee -q -o [file join $stage_dir stat.json] stat -json -liberty $cell_lib
