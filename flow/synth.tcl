yosys -import

set top kaunas_rcb
set out $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# LIBRARIES
# Logic maps to slow-corner LVT cells alone. The RVT sequential view is read
# only for the clock gate that the RTL instantiates, and the macros are black
# boxes from their Liberty.
set logic_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set other_libs [list \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeregfile_64x64.lib]

# DFFHQx4 has no scan twin, and the other flop sizes are left to repair, so
# every register maps to DFFHQNx1 and can be swapped for SDFHx1 later.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$logic_libs {*}$other_libs

# RTL
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# REGISTERS KEPT
# Every RTL register stays a flop of its own under its RTL name. Register
# cells are kept, so equal registers (the row-pointer copies made for fanout,
# for one) are not merged, and the wire each register drives is kept until
# the flops are named, so a flop takes the register's name and not that of a
# port net it feeds. No register is merged into a memory's read port.
yosys proc
yosys setattr -set keep 1 {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d
yosys setattr -set keep 1 {t:$*dff*}

# GENERIC SYNTHESIS
# These are the steps of Yosys's synth script, with -keepdc on every opt.
# Without it a register whose input is constant is replaced by that
# constant, which differs from the RTL in the cycle after reset. The state
# machine pass (fsm) is left out: it recoded the walk's 4-bit relative
# symbol register as 14 one-hot flops under the same name (run r10), which
# the RTL comparison paired on the synthesised netlist but not after scan
# insertion, so every register keeps the RTL's encoding. The stock
# adder map (FAx1, HAxp5) is left out because those cells are slow at this
# clock, so adders become Kogge-Stone carry logic.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $carry_map
opt -fast -keepdc
opt -purge -keepdc

# REGISTER NAMES
# Each flop is named after the register bit it holds, which keeps the
# netlist comparable with the RTL.
splitnets
yosys rename -wire t:*DFF*
yosys setattr -unset keep w:*

# TECHNOLOGY MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -keepdc
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

abc -D 1000 -constr $constraints -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS AND NETLIST
tee -o $out/check.txt check
tee -o $out/stat.txt stat {*}$liberty_args -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  -liberty $lib_dir/fakeregfile_128x64.lib -liberty $lib_dir/fakeregfile_64x64.lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
