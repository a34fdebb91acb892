# Zone trigger constraints after functional ECO 2
source [file join [file dirname [info script]] zone_trigger.sdc]
source [file join [file dirname [info script]] zone_trigger_axi_reset.sdc]
source [file join [file dirname [info script]] zone_trigger_eco2_ports.sdc]
