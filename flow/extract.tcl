proc write_corner_spefs {out_dir} {
  # CUT RESISTANCES
  # The flow's RC setup leaves a tenth of the technology LEF's via resistance in a database, so
  # the LEF's values are put back before extraction.
  set tech [ord::get_db_tech]
  set layer ""
  set lef [open $::env(TECH_LEF)]
  while {[gets $lef line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
    }
  }
  close $lef

  # EXTRACTION
  file mkdir $out_dir
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  set nominal $out_dir/nominal.spef
  write_spef $nominal

  # CORNERS
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  foreach {corner scale} $::env(RC_CORNERS) {
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
      error "no C_UNIT line of 1 PF in $nominal"
    }
    set channel [open $out_dir/$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    puts "SPEF $corner capacitance x $scale: $out_dir/$corner.spef"
  }
  file delete $nominal
}

# The router's own extractor finds about half as many coupling capacitors again as OpenROAD's, so
# each routed stage is extracted by OpenROAD from its DEF, as sign-off extracts the layout.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
write_corner_spefs $::env(EXTRACT_OUT)
