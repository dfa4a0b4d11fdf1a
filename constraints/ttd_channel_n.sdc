# Element channel, mode N

set mode n
set pclk_period 11.25
set sclk_period 16.875

source [file join [file dirname [info script]] ttd_channel_common.sdc]
