set ::SIGNOFF_MODE shift
source [file join [file dirname [info script]] rfpm.sdc]
