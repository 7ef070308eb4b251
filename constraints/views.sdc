set timing_model_views 1
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] tower_rwc.sdc]
