# Top-level buses

# Buses by hop: name, hop, instance and pin patterns at the boundary, direction of those pins, and the
# owner of the capturing registers
set hops {
    {broadcast "top to u_accum0" u_accum0 {bc_in_*} input u_accum0}
    {broadcast "top to u_accum1" u_accum1 {bc_in_*} input u_accum1}
    {broadcast "top to u_accum2" u_accum2 {bc_in_*} input u_accum2}
    {broadcast "top to u_accum3" u_accum3 {bc_in_*} input u_accum3}
    {"peak return" "u_accum3 to u_accum2" u_accum2 {pk_in_*} input u_accum2}
    {"peak return" "u_accum2 to u_accum1" u_accum1 {pk_in_*} input u_accum1}
    {"peak return" "u_accum1 to u_accum0" u_accum0 {pk_in_*} input u_accum0}
    {"peak return" "u_accum0 to top" u_accum0 {pk_out_*} output top}
    {"pixel-map write" "top to u_walker" u_walker {pm_wr_*} input u_walker}
    {"pixel-map write" "u_walker to top" u_walker {pm_wr_*} output top}
    {"pixel state" "top to u_walker" u_walker {ps_*} input u_walker}
    {"pixel state" "u_walker to top" u_walker {ps_*} output top}
    {walk "top to u_walker" u_walker {wk_*} input u_walker}
    {walk "u_walker to top" u_walker {wk_*} output top}
    {un-vote "u_walker to top" u_walker {uv_*} output top}
    {un-vote "top to u_walker" u_walker {uv_*} input u_walker}
    {segment "u_walker to top" u_walker {sg_*} output top}
    {segment "top to u_walker" u_walker {sg_*} input u_walker}
    {configuration "top to u_walker" u_walker {cfg_*} input u_walker}
}

# Scan chains 2 to 7 pass north through the partitions below their own and return south the same way.
# Their data is timed in shift mode only, since the functional constraints drop its setup checks.
set scan_hops {
    {"scan chains" "top to u_accum1" u_accum1 {scan_in\[0\] scan_in\[1\]} input u_accum1}
    {"scan chains" "top to u_accum2" u_accum2 {scan_in\[0\] scan_in\[1\]} input u_accum2}
    {"scan chains" "top to u_accum3" u_accum3 {scan_in\[0\] scan_in\[1\]} input u_accum3}
    {"scan chains" "u_accum1 to top" u_accum1 {scan_out\[0\] scan_out\[1\]} output top}
    {"scan chains" "u_accum2 to top" u_accum2 {scan_out\[0\] scan_out\[1\]} output top}
    {"scan chains" "u_accum3 to top" u_accum3 {scan_out\[0\] scan_out\[1\]} output top}
}
