# Die made 464 um tall
# expect: FAIL outline/aspect
/^DIEAREA/s/( \([0-9]*\) [0-9]* ) ;/( \1 464000 ) ;/
