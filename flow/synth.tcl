source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# the registers that synthesis keeps as the RTL writes them
proc kept_registers {} {
  set cells {}
  set file [open $::env(KEPT_REGISTERS)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend cells $line
    }
  }
  close $file
  if {[llength $cells] == 0} {
    error "no register patterns in $::env(KEPT_REGISTERS)"
  }
  return $cells
}

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# registers kept as written
# The list says which and why. The cells are marked by name once flattened,
# because that is where the mark holds through synthesis. A pattern that
# matches no cell stops synthesis.
yosys proc
flatten
foreach pattern [kept_registers] {
  select -assert-min 1 $pattern
  setattr -set keep 1 $pattern
}

# register arrays
# The arrays become flip-flops before synthesis, one per RTL register bit.
# Registers stay out of the read ports (-nordff), where a read pointer was
# duplicated under a generated name that then drove every read multiplexer,
# and arrays written whole are not widened (-nowiden), which renumbered
# record_q[1][0] as record_q[0][24].
memory -nomap -nordff -nowiden

# stop on a large inferred memory
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
memory_map

# coarse and flatten
synth -flatten -nordff -run :fine {*}$::env(SYNTH_ARGS)

synth -top $::env(DESIGN_NAME) -nordff -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print

# flip-flops named after the register bit they hold
splitnets
renames -wire -move-to-cell {t:$_*DFF*}
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# clock gates
# Every enable group becomes one ICG before the flops are mapped. SE is tied
# low here and joined to scan_en when the netlist is prepared for scan.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
