# The release whose routed layouts a metal-only change starts from, by commit. Empty builds every
# layer from the RTL.
LAYOUT_BASE ?= 609f27eb8af2f73b96c570a6186fa86eed39a488
