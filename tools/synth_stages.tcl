# Synthesis exactly as synth.tcl runs it, with the inner stages written for the
# equivalence check. Run as
#   gatesyn tools/synth_stages.tcl STAGES_DIR OUT_DIR SDC THREADS RTL_FILES...
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]
