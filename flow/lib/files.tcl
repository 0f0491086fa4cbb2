# RTL file list of a level: the design description's list, else the project's RTL folders
package require json

set level [lindex $argv 0]
set description designs/$level.json

if {[file exists $description]} {
    set channel [open $description]
    set files [dict get [json::json2dict [read $channel]] files]
    close $channel
} else {
    set others [lsearch -all -inline -not [lsort [glob rtl/lib/*.sv rtl/macros/*.sv rtl/*.sv]] rtl/rru_pkg.sv]
    set files [concat rtl/rru_pkg.sv $others]
}
puts [join $files " "]
