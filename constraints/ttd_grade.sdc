# Clock periods of the speed grade

# Take each period from the environment where a sign-off configuration or the flow sets it.
# The specification's grade (pclk_w at 133.33 MHz) is the default, and the 150 MHz grade sets
# 6.667, 10.0, 10.0 and 15.0 ns.
foreach {name period} {PCLK_W_PERIOD 7.5 PCLK_N_PERIOD 11.25 SCLK_W_PERIOD 11.25 SCLK_N_PERIOD 16.875} {
  if {[info exists ::env($name)]} {
    set period $::env($name)
  }
  set [string tolower $name] $period
}
