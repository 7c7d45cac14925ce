# Synthesis names a register cell after its RTL signal with the cell kind
# after a dollar sign (budget[3]$_DFFE_PP_), and the database escapes the
# brackets. A register's RTL name, or an empty string for any other cell.
proc register_rtl_name {cell} {
  if {[regexp {^(.*)\$_[A-Z0-9_]+?_(_\d+)?$} $cell -> stem]} {
    return [string map {\\ {}} $stem]
  }
  return ""
}
