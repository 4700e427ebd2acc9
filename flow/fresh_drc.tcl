# Fresh routing check

# Read a router report into a list of {type nets layer x0 y0 x1 y1}, one entry a marker
proc smu_fresh_read { report } {
  set stream [open $report]
  set markers {}
  set type ""
  set nets {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^violation type: (.+)$} $line -> type] } {
      set nets {}
    } elseif { [regexp {^\s+srcs: (.*)$} $line -> sources] } {
      set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
    } elseif { [regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line \
                 -> x0 y0 x1 y1 layer] } {
      lappend markers [list $type $nets $layer $x0 $y0 $x1 $y1]
      set type ""
    } elseif { [string trim $line] != "" } {
      close $stream
      utl::error FLW 113 "Unread line in $report: $line"
    }
  }
  close $stream
  return $markers
}

# Check the whole block with the router's checker and return the markers that stand
# The router's own count can miss a marker on the edge of its workers. On full-22 the repair stage's first round
# ended at 0 violations while a TopMetal1 short between g_bank[3].bank.s4_status[1] and net68596 stood over bank 1's
# lock array, which the second round's router and sign-off both reported, and the stage passed that database on.
# A short or a marker between two nets stands. A marker on one net alone (a Metal5 spacing marker of 0.13 um on
# net56603 in the same database) is left to the DRC decks, which judge the streamed layout, since sign-off's own run
# of the checker on a database read back from DEF did not report it.
proc smu_fresh_drc { stem } {
  set block [ord::get_db_block]
  drt::check_drc -output_file $stem.rpt -marker_name fresh
  set category [$block findMarkerCategory fresh]
  if { $category == "NULL" } {
    utl::error FLW 114 "The routing check wrote no markers"
  }
  set markers [smu_fresh_read $stem.rpt]
  if { [llength $markers] != [$category getMarkerCount] } {
    utl::error FLW 115 "Read [llength $markers] of [$category getMarkerCount] markers in $stem.rpt"
  }
  odb::dbMarkerCategory_destroy $category

  set stand 0
  set printed 0
  foreach marker $markers {
    lassign $marker type nets layer x0 y0 x1 y1
    set place [format "(%.3f, %.3f) um on %s, %s" $x0 $y0 $layer [join $nets " "]]
    set note ""
    if { $type != "Short" && [llength $nets] < 2 } {
      set note ", one net, left to the DRC decks"
    } else {
      incr stand
    }

    # Print the first 20 markers, the rest are in the report
    if { [incr printed] <= 20 } {
      puts "Fresh check: $type at $place$note"
    }
  }
  puts "Fresh check: [llength $markers] markers, $stand of them stand"
  return $stand
}
