# Every fill data register of the bank takes its port straight to D, past the port buffer and
# the hold buffers, which flat hold at FF must refuse
/^ *[A-Za-z0-9_]* \\fill_data_pin\[[0-9]*\]\$[A-Za-z0-9_]* /{
:instance
/;$/!{
N
b instance
}
s/\\fill_data_pin\[\([0-9]*\)\]\(.*\)\.D([^)]*)/\\fill_data_pin[\1]\2.D(fill_data[\1])/
}
