# The release whose routed layouts a metal-only change starts from, by commit. Empty builds every
# layer from the RTL.
LAYOUT_BASE ?=
