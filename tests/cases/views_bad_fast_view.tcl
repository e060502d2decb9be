# Fast view timed at the slow corner

set expected_failures {agreement}
set ::env(VIEW_LIB) [string map {_SS.lib _FF.lib} $::env(VIEW_LIB)]
