# Netlists whose err register (tile) or ld_ready register (top) has lost its reset, which the four-state reset
# simulation must reject.
# Feed the register's D pin from its own QN, so that it toggles from its unknown start value.
/^ *SDFH[A-Za-z0-9_]* \\\(err\|u_load\.ready\)\$[A-Za-z0-9_]* /{
:join
/;/!{
N
b join
}
s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/
s/\.D([^)]*)\(.*\)\.QN(\([^)]*\))/.D(\2)\1.QN(\2)/
}
