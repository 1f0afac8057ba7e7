source flow/setup.tcl
read_db $build/4_placed.odb
source flow/wires.tcl

# PIN ACCESS
# Every cell pin, macro pin and port needs an access point that the router can reach.
pin_access

# GLOBAL ROUTE
# A route of the placed design shows that every port and macro pin is reached without overflow.
global_route -guide_file $build/route_check.guide -congestion_report_file $build/route_check_congestion.rpt -verbose
