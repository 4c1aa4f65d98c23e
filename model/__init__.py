"""Reference model of Chickadee-MUD."""
