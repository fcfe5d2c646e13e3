# SUPPLIES
# Buffers from repair_design and the shared tie cells come without supply
# connections, and ORFS connects them only in its final report.
global_connect
