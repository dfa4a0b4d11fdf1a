# Element channel, scan shift

set mode shift

source [file join [file dirname [info script]] ttd_channel_common.sdc]
