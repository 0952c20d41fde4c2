# DDR output margin per forwarded edge

set odb $::env(ODB)
set spef $::env(SPEF)
set mode func
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

source [file dirname [info script]]/load_corner.tcl

set ddr_prefix "ddr_margin: $corner"
source [file dirname [info script]]/ddr_edges.tcl
file delete $out/${mode}_$corner.spef
