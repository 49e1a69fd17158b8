# Start of every layout stage: the block's settings and the library

set block $::env(BLOCK)
set build [expr {[info exists ::env(BUILD)] ? "$::env(BUILD)/$block" : "build/$block"}]

source flow/lib/kit.tcl
source flow/lib/rc.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/views.tcl
source flow/lib/hooks.tcl
source flow/$block/setup.tcl

set_thread_count $::env(THREADS)
