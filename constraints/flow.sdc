# Lonato-RVR layout constraints

# Functional timing with scan enable and test mode left free, so that the flow also repairs hold on the
# shift paths. Sign-off holds both pins in each mode's own file.
set ::test_pins_free 1
source [file join [file dirname [info script]] func.sdc]
