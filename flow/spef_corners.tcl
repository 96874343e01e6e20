# Corner copies of an extracted SPEF
#
# Sign-off times the slow corner with the kit's maximum RC and the fast
# corner with its minimum, wire capacitance 12% over and under the nominal
# extraction. The flow writes the same two copies next to the nominal file,
# X_slow.spef and X_fast.spef, by scaling the capacitance unit, so that its
# repairs and reports see the corner they are judged at. On build flow14 the
# nominal file read -0.41 ns where sign-off read -0.81 ns at slow.
proc write_corner_spefs {spef} {
  set stream [open $spef]
  set text [read $stream]
  close $stream
  set split [string first "*NAME_MAP" $text]
  if {$split < 0} {
    utl::error FLW 520 "$spef has no *NAME_MAP section"
  }
  set head [string range $text 0 [expr {$split - 1}]]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $head "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 521 "$spef has no *C_UNIT 1 PF line"
    }
    set stream [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $stream $scaled
    puts -nonewline $stream [string range $text $split end]
    close $stream
  }
}
