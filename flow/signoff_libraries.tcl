# ------------------------------------------------------------------------------
# signoff_libraries.tcl
# Library list without the platform's second FF RVT SIMPLE view
# ------------------------------------------------------------------------------

# The platform holds two FF versions of the RVT SIMPLE library, 211120 and
# 250407, and the glob in common.tcl reads both. Sign-off reads 211120, so the
# ECO and final stages leave 250407 out.
rename library_files library_files_all
proc library_files {corner} {
    set files {}
    foreach file [library_files_all $corner] {
        if {![string match *_250407.lib.gz $file]} {
            lappend files $file
        }
    }
    return $files
}
