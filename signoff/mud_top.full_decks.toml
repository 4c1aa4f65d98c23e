# Decks of the top's full DRC, run outside the release sign-off with -D decks=full_decks
# The kit's extra rules stay at their default, so they run
[decks]
