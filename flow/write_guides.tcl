# the global routes of a database as route guides, for the layer use map
# (scripts/guide_usage.py)
source flow/settings.tcl
read_db $::env(CHECK_DB)
write_guides $::env(GUIDES_FILE)
