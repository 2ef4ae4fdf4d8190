# Database of a small test layout, from the kit's LEFs, an optional extra LEF and a DEF
# CASE_DEF=... CASE_ODB=... [CASE_LEF=...] openroad -no_init -no_splash -exit tests/cases/checks/physical/def_to_odb.tcl

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $lef/fakeram7_64x256.lef
if {[info exists ::env(CASE_LEF)]} { read_lef $::env(CASE_LEF) }
read_def $::env(CASE_DEF)
file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
