# The place and route tool's router counts the violations of a routed
# layout without routing anything, which checks the spliced layout of a fix
# in metal as a whole.
proc route_check {report} {
    detailed_route -check_only -output_drc $report -verbose 1
}
