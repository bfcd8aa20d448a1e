# ============================================================================
# views_sdc.tcl : hand-off SDC of one mode, port references resolved
# ============================================================================

source flow/settings.tcl
set_thread_count 4

set mode $::env(MODE)
set source_sdc constraints/$mode.sdc
set views_dir $build_dir/views
set view_corners {SS TT FF}

# The reference register of each clock is the one nearest the mean arrival
# at every corner at once, so all three corners are loaded in this session.
# Nothing else is timed here.
read_corner_views $cts_flavours $view_corners
read_db $build_dir/final.odb
foreach corner $view_corners {
  read_spef -corner $corner $build_dir/$design_name.spef
}
set ::clock_tree_built 1
read_sdc $source_sdc

# Register clock pin that at_mean_arrival chose for each clock
set reference_pins {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $pin} {
    error "views_sdc: two reference pins for $clock"
  }
  dict set reference_pins $clock $pin
}
foreach clock {clk apb_pclk} {
  if {![dict exists $reference_pins $clock]} {
    error "views_sdc: no reference pin for $clock in $source_sdc"
  }
  puts "views_sdc: $mode $clock reference [dict get $reference_pins $clock]"
}

# ----------------------------------------------------------------------------
# Hand-off copy
# ----------------------------------------------------------------------------

# The copy is the mode's own SDC with the sign-off helper replaced by the
# pins it chose, so every comment and reason stays with its command
set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit " with local changes"
}
set file [open $source_sdc]
set text [read $file]
close $file

set table ""
dict for {clock pin} $reference_pins {
  append table [format "    %-9s {%s}\n" $clock $pin]
}
set resolved [string cat \
  "# Written from $source_sdc at commit $commit\n" \
  "# for $build_dir/final.odb. Port delays count from the register clock pin\n" \
  "# nearest the mean register arrival at SS, TT and FF, as chosen when the\n" \
  "# views were written.\n" \
  "set ::clock_tree_built 1\n" \
  "proc at_mean_arrival {clock} {\n" \
  "  set reference_pins {\n" \
  $table \
  "  }\n" \
  "  return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$reference_pins \$clock\]\]\]\n" \
  "}"]
set count [regsub -line {^source /opt/signoff/sdc\.tcl$} $text $resolved text]
if {$count != 1} {
  error "views_sdc: $source_sdc does not source the sign-off helper exactly once"
}

file mkdir $views_dir
set file [open $views_dir/$mode.sdc w]
puts -nonewline $file $text
close $file
puts "views_sdc: wrote $views_dir/$mode.sdc"
