# Case analysis holds tst_se and tst_mode constant, so the repair after placement
# leaves them alone and tst_se reaches every scan flop from its port. They are
# freed here for one more repair, which builds their buffer trees.
set test_ports [get_ports {tst_se tst_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
