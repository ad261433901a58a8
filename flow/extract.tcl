source flow/common.tcl
set stage $::env(STAGE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $build_dir/$stage.odb

# EXTRACTION CORNERS
# Each entry is a name and the index of its model in the rules file. Every model of the file must be named, so that a
# kit with several process corners cannot hand off fewer.
set rules $platform/rcx_patterns.rules
set file [open $rules]
set text [read $file]
close $file
if {![regexp -line {^DensityRate\s+(\d+)\s+(.*)$} $text -> model_count model_list]} {
  error "$rules: no DensityRate line"
}
set models [lsort -integer -unique [regexp -all -inline {\d+} $model_list]]
set named {}
foreach entry $::env(EXTRACTION_CORNERS) {
  lassign [split $entry :] name index
  if {$index ni $models} {
    error "$rules has no model $index for corner $name; it has $models"
  }
  lappend named $index
}
if {[lsort -integer -unique $named] ne $models} {
  error "extraction corners $::env(EXTRACTION_CORNERS) leave out models of $rules ($models)"
}

# VIA RESISTANCE
# The technology LEF has none, so the cut layers take the platform's values, as at routing and in sign-off.
source $platform/setRC.tcl
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    puts [format "EXTRACT: %s %.1f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}

# PARASITICS
foreach entry $::env(EXTRACTION_CORNERS) {
  lassign [split $entry :] name index
  define_process_corner -ext_model_index $index $name
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/$level.$name.spef
  puts "EXTRACT: $level.$name.spef from model $index of [file tail $rules]"
}
