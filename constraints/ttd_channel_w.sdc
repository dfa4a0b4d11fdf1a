# Element channel, mode W

set mode w
set pclk_period 7.5
set sclk_period 11.25

source [file join [file dirname [info script]] ttd_channel_common.sdc]
