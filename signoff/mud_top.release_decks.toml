# Decks of the top's release sign-off
# The kit's extra rules are left out, as for a release of over 10,000 cells: on a die of
# 2.9 x 2.9 mm they take over an hour, against 20 minutes without
[decks]
extra_rules = false
