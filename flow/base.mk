# The release whose routed layouts a metal-only change starts from, by commit. Empty builds every
# layer from the RTL.
LAYOUT_BASE ?= 157b881100e6f0513745d6455666502f0929d7eb
