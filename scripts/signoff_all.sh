#!/bin/sh
# Every level from its RTL to GDS, the sign-off command at each level, then the project's own checks.
# Each level's timing views are made again from its run's parasitics once the run has judged the layout.
# Every step runs and the status is that of the worst. SIGNOFF_ARGS passes --record or --release to both
# runs. The partition's GDS and views must stay the files that its run judged, so their digests are taken
# before the top is built and compared after it.
cores=${SIGNOFF_CORES:-8}
partition="build/bsp_beamformer/final/bsp_beamformer.gds build/bsp_beamformer/views/*"

make bf-back || exit 1
status=0
signoff run signoff/bsp_beamformer.toml -j "$cores" ${SIGNOFF_ARGS:-} || status=1

# the timing views take the run's parasitics of each corner
make bf-views || exit 1
judged=$(sha256sum $partition)
make top-back || exit 1
if [ "$(sha256sum $partition)" != "$judged" ]; then
    echo "the top's build replaced the partition's GDS or views after the partition's run"
    exit 1
fi
make top-sources || exit 1
signoff run signoff/bsp_top.toml -j "$cores" ${SIGNOFF_ARGS:-} || status=1
make top-views || exit 1

make -k checks || status=1
exit $status
