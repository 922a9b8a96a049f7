# Wrong chain length
# Applied to the scan description, this gives chain 3 a length of 100 flops and keeps its
# inversions. The description check must refuse it against the shift simulation.
# Refused by: chain 3
/^ *3 /s/^\( *3 \+[^ ]\+ \+[^ ]\+ \+[^ ]\+ \+\)[0-9]\+/\1   100/
