# viu functional mode at 1.1 GHz

# Core clock and crossing bound
# Only the core clock changes. The port budgets stay in picoseconds, and
# every crossing is bounded by the new shorter period.
set clk_period 909
set crossing_bound 909
source [file join [file dirname [info script]] .. viu_func.sdc]
