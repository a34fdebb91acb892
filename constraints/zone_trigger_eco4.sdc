# Zone trigger constraints after functional ECO 4
source [file join [file dirname [info script]] zone_trigger.sdc]
source [file join [file dirname [info script]] zone_trigger_axi_reset.sdc]
