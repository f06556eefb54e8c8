# The router's repairs buffer nets into and over the slices against
# crosstalk, which no limit asks for: at global route that took 14,000
# buffers and overflowed the replay column. The setting is kept in the
# database for the later stages.
set_signoff_parts -noise_cures 0

source [file join [file dirname [info script]] .. flow common spare_release.tcl]
