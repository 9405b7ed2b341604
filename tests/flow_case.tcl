# Flow checks on a bad layout or constraint

# The case named by LSA_CASE spoils the placed layout or its constraints and calls the
# check that must stop the flow.
source flow/setup.tcl
read_db $build/place_global.odb
puts "case $::env(LSA_CASE)"
source $::env(LSA_CASE)
puts "the check let the case pass"
