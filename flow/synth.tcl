# Willet-CDE synthesis

yosys -import
source flow/settings.tcl

# Read cells and macros as black boxes
read_liberty -lib -overwrite {*}$sram_libs
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

# Read the RTL and note its commit
set rtl_files [lsort [glob rtl/*.sv]]
set source [open $out/synth_source.txt w]
set changed [llength [split [exec git status --porcelain -- rtl] "\n"]]
puts $source "RTL at commit [exec git rev-parse --short HEAD][expr {$changed ? ", with uncommitted changes to $changed files" : ""}], synthesized [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
close $source
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# Map the register arrays to flops first
# Left to synth, the memory passes drop constant bits of an array, join its words and name
# the flops by their place in the joined word, so real_pair[0][19] held the RTL's bit 20.
yosys proc
memory_collect
memory_map
opt_clean

# Keep the clone registers
# Flat synthesis merges equal registers, and a keep on the variable holds only its wire.
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i
set kept [llength [split [string trim [tee -q -s result.string select -list c:* a:keep %i]] "\n"]]
puts "Registers kept: $kept"

# Keep the macros, which synthesis would drop while their reads are unused
setattr -set keep 1 t:fakeram*

# Elaborate and flatten
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Map flops to LVT
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic over all three Vts
setundef -zero
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $abc_delay_target {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty $flop_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]

write_verilog -noexpr -nohex -nodec -noattr $out/synth.v
