# Pins that must keep 60 um clear of every macro, which the field-vector pins
# beside the odd header stack do not
PIN_MACRO_CLEARANCE = 60
