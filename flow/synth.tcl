yosys -import

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set logic_libs {}
foreach vt $::env(VT_TAGS) {
  dict for {group date} $release {
    lappend logic_libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [concat $logic_libs $flop_lib $::env(MACRO_LIBS_SS)] {
  read_liberty -lib $lib
}

# The platform keeps its smallest drive strengths (xp and x1p) out of every
# design to ease routing congestion. Scan flops and clock gates come in by
# instance only.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
set blackboxes {}
foreach module $::env(BLACKBOX_MODULES) {
  lappend blackboxes --blackboxed-module $module
}
set arithmetic $::env(ARITHMETIC_MODULES)
set hierarchy {}
if {[llength $arithmetic]} {
  lappend hierarchy --keep-hierarchy
}
read_slang -j 1 --top $design {*}$hierarchy {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The clock gates are instances of the kit's ICG and must reach placement as
# written, one for each wrapper, so no pass may merge or drop them.
setattr -set keep 1 t:ICGx1_ASAP7_75t_*

# ARITHMETIC
# Adders and comparators stay modules of their own until mapping, and every
# other module is flattened. Mapped flat, ABC rewrote their prefix trees
# into near ripple-carry chains (a rounding stage took 837 ps against 535).
# Where the level asks for it, adders, subtractors and comparisons written as
# operators are moved into one more module for the same reason.
set kept {}
foreach module $arithmetic {
  lappend kept $module $module\$*
}
if {[llength $kept]} {
  setattr -mod -set keep_hierarchy 1 {*}$kept
}

synth -top $design -flatten -noabc -run :fine
set operators 0
if {$::env(ARITHMETIC_OPERATORS)} {
  setattr -set submod "\"operators\"" $design/t:\$alu $design/t:\$macc
  submod
  set operators [llength [tee -q -s result.string select -list ${design}_operators]]
}
if {$operators} {
  setattr -mod -set keep_hierarchy 1 ${design}_operators
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -run fine:
chformal -remove
delete t:\$print
opt_clean -purge

# FLOPS
# Flops take the name of the register bit they hold before mapping, so the
# scan, equivalence and timing reports can name them. This comes ahead of the
# sweep below, whose port names would otherwise win.
splitnets
yosys rename -wire t:*DFF*

# OPERATOR SWEEP
# Logic that nothing reads is only seen across the module's boundary, so the
# operator module is flattened once its gates are marked, swept with the rest
# and formed again from what is left.
if {$operators} {
  setattr -set submod "\"arithmetic\"" ${design}_operators/c:*
  setattr -mod -unset keep_hierarchy ${design}_operators
  flatten
  opt -fast
  submod
  setattr -mod -set keep_hierarchy 1 ${design}_arithmetic
  lappend kept ${design}_arithmetic
}

dfflibmap -liberty $flop_lib -dont_use *DFFHQx4* -dont_use *DFFHQNx2* -dont_use *DFFHQNx3* -dont_use *ASRHQN* -dont_use *DFFL*
opt

# MAPPING
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3"
close $file
set liberty {}
foreach lib $logic_libs {
  lappend liberty -liberty $lib
}

# The kept modules are mapped from their structure as written, with no
# rewriting, which would undo the prefix trees. The rest takes the default
# script against the clock period, and the hierarchy is then flattened.
if {[llength $kept]} {
  abc -D $::env(CLOCK_PERIOD) {*}$liberty {*}$dont_use -constr $constraints -script {+strash;&get,-n;&nf,{D};&put} {*}$kept
  abc -D $::env(CLOCK_PERIOD) {*}$liberty {*}$dont_use -constr $constraints $design
  setattr -mod -unset keep_hierarchy
  flatten
} else {
  abc -D $::env(CLOCK_PERIOD) {*}$liberty {*}$dont_use -constr $constraints
}
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# REPORTS
check -assert -mapped
set stat_libs {}
foreach lib [concat $logic_libs $flop_lib $::env(MACRO_LIBS_SS)] {
  lappend stat_libs -liberty $lib
}
tee -o $out/stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
