# CORNERS
# Setup is judged at SS and hold at both corners. The SRAM views exist at the typical corner only,
# so the same file serves SS and FF, under the wider derate that the SDC gives the SRAMs.
define_corners SS FF
foreach lib $lib_files {
  set fast_lib [string map {_SS_ _FF_} $lib]
  if {![file exists $fast_lib]} { error "no FF library for $lib" }
  read_liberty -corner SS $lib
  read_liberty -corner FF $fast_lib
}

# HOLD MARGIN
# Hold is repaired to 10 ps at both corners. Routing took up to 9 ps of that margin at FF on this
# block, and timing inside the top level is expected to take a few ps more.
set hold_margin 10
