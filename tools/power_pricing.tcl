# Power pricing hook of the power-driven layout

# Price the power test in a stage that places or repairs
# The layout tool forgets the test with the session, so every such stage
# calls this after its constraints are read. The settings price every
# stage (1), none (0) or the stages that they list.
proc price_power_test {stage} {
    if {$::power_pricing ne "1" && $stage ni $::power_pricing} {
        set_power_test -off
        puts "power_pricing: $stage goes by the estimate, unpriced"
        return
    }
    if {![file exists $::power_test_vcd]} {
        error "power_pricing: the power test $::power_test_vcd is missing"
    }
    set_power_test -input_vcd $::power_test_vcd -scope $::power_test_scope
    set_opt_config -area_per_power $::area_per_power
    puts "power_pricing: $stage prices [file tail $::power_test_vcd], area per power $::area_per_power"
}
