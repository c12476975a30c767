#!/bin/sh
# every level from its RTL to GDS, the sign-off command at each level, then the project's own checks;
# every step runs, and the status is that of the worst
make bf-back top-back || exit 1

status=0
signoff run signoff/bsp_beamformer.toml || status=1
signoff run signoff/bsp_top.toml || status=1
make -k checks || status=1
exit $status
