# Element channel, mode W

set mode w

source [file join [file dirname [info script]] ttd_channel_common.sdc]
