yosys -import
source flow/setup.tcl

set out $::env(OUT)
set period 941
set ss_libs [corner_libs SS]
set lib_args {}
foreach lib $ss_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $dont_use {SDF* ICG*}] {
  lappend dont_use_args -dont_use $cell
}

# kit cells and macros as black boxes for the rtl's instances
read_liberty -overwrite -setattr liberty_cell -lib {*}$ss_libs
design -save cells

# register arrays that a read with implicit memories takes as memories. The rtl check reads the
# rtl that way and names their flops by word and bit, so the flops are renamed to match below
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top chest {*}$::env(RTL_FILES)
select m:*
write_rtlil -selected $out/arrays.il
select -clear
design -load cells
set arrays {}
foreach line [split [read [open $out/arrays.il]] "\n"] {
  if {[regexp {^module \\(\S+)} $line -> module]} {
    continue
  }
  if {[regexp {^\s*memory width (\d+) size (\d+)(?: offset (-?\d+))? \\(\S+)} $line -> width size offset name]} {
    if {$offset eq ""} {
      set offset 0
    }
    lappend arrays [list $module $name $width $size $offset]
  }
}

# register arrays stay flops: the wmrf writes one array from several gated clocks, which no memory pass maps
read_slang -D SYNTHESIS --keep-hierarchy --no-implicit-memories --ignore-assertions --top chest {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top chest

# every module keeps its boundary, so that cells carry their unit's name. Carry chains take
# yosys's own Brent-Kung map: the Kogge-Stone map gave more cells and no faster a mapped lane.
# State machines keep the rtl's encoding, so that their flops pair with the rtl's in equivalence
synth -top chest -noabc -nofsm -run :fine
synth -top chest -noabc -run fine:check
chformal -remove
delete t:\$print

# flops are named after the register they hold
splitnets

# array flops by word and bit. Every array is declared with an ascending range, so word 0
# holds the top bits of the flat vector
foreach array $arrays {
  lassign $array module name width size offset
  tee -q -o $out/array_bits.txt select -list [string map {\[ ? \] ?} $module]/w:$name?*
  set bits {}
  foreach line [split [read [open $out/array_bits.txt]] "\n"] {
    if {[regexp "/$name\\\[(\\d+)\\\]\$" $line -> bit]} {
      lappend bits $bit
    }
  }
  if {![llength $bits]} {
    continue
  }
  yosys cd $module
  foreach bit $bits {
    set word [expr {$offset + $size - 1 - $bit / $width}]
    yosys rename "$name\[$bit\]" "$name\[$word\]\[[expr {$bit % $width}]\]"
  }
  yosys cd ..
}

yosys rename -wire t:\$_*DFF*
opt -purge

techmap -map $platform_dir/yoSys/cells_latch_L.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# no adder map: the stock FAx1/HAxp5 map was too slow at this clock.
# The script maps once for delay on choice structures, then buffers and sizes. The stock speed
# script's five rounds of SOP balancing gave a quarter more logic cells and no faster a lane
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set abc_args [list -script flow/abc_delay.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $period]

# abc maps one module after another, so each datapath module is mapped by a yosys
# process of its own and read back; selection patterns take brackets as wildcards
write_rtlil $out/pre_abc.il
tee -q -o $out/modules.txt ls
set large {}
set small {}
foreach line [split [read [open $out/modules.txt]] "\n"] {
  if {![regexp {\s(chest\S*)\s*$} $line -> name]} {
    continue
  }
  set pattern [string map {\[ ? \] ?} $name]
  if {[regexp {^chest_(lane|wmrf|seq|interp|recip|cov|ingest)\$} $name]} {
    lappend large $pattern
  } else {
    lappend small $pattern
  }
}

set jobs [open $out/abc_jobs.txt w]
set index 0
foreach pattern $large {
  set script [open $out/abc_$index.ys w]
  puts $script "read_rtlil $out/pre_abc.il"
  puts $script "abc $abc_args $pattern"
  puts $script "select $pattern"
  puts $script "write_verilog -noattr -selected $out/abc_$index.v"
  close $script
  puts $jobs "yosys -q -l $out/abc_$index.log -s $out/abc_$index.ys"
  incr index
}
close $jobs
exec xargs -P $::env(SYNTH_JOBS) -I CMD sh -c CMD < $out/abc_jobs.txt

for {set job 0} {$job < $index} {incr job} {
  read_verilog -overwrite $out/abc_$job.v
}
abc {*}$abc_args {*}$small
hierarchy -check -top chest

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/synth_check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# statistics from the written netlist; stat on the live design stops with an uncaught exception here
design -reset
read_liberty -overwrite -setattr liberty_cell -lib {*}$ss_libs
read_verilog $out/1_synth.v
hierarchy -top chest
tee -q -o $out/synth_stat.txt stat -top chest {*}$lib_args
