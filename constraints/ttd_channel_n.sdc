# Element channel, mode N

set mode n

source [file join [file dirname [info script]] ttd_channel_common.sdc]
