# The kit's extra rules take over an hour on a die of this size, and a release run leaves them out as
# well, so they run once a release in a run of their own.
[decks]
extra_rules = false
