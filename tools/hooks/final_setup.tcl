# a layout whose route is an open item is extracted with its opens and shorts, so that its timing and
# sign-off can be read; laypnr refuses such a layout otherwise (RCX-0577)
if {[info exists ::extract_with_faults] && $::extract_with_faults} {
  lappend ::extract_options -allow_connection_faults
}
