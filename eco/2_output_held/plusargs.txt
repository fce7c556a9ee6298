# Release 1.5 testbench runs of STATUS bit 7
#
# None are added. design.json holds sign-off's most of twelve runs, so bit 7 is checked at every STATUS read of
# the existing runs, and its directed frames are played in test=resets.
