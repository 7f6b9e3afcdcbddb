s/list R0 \[expr/list MX [expr/
s/\] MX \[expr/] R0 [expr/
