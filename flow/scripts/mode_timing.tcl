# Setup and hold of a placed database in one sign-off mode, over the slow and
# fast corners with placement parasitics, for example
#   MODE=mbist ODB=build/flow/results/asap7/lira_imc/base/3_3_place_gp.odb \
#       openroad -exit -no_init flow/scripts/mode_timing.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
        }
        read_liberty -corner $corner [lindex [glob $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib] 0]
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
        read_liberty -corner $corner $libs/$macro.lib
    }
}

read_db $::env(ODB)
read_sdc constraints/$::env(MODE).sdc
source flow/scripts/layer_rc.tcl
estimate_parasitics -placement

puts "mode $::env(MODE), worst of the slow and fast corners"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
