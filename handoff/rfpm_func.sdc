set ::SIGNOFF_MODE func
source [file join [file dirname [info script]] rfpm.sdc]
