# Load one corner's libraries and the routed block for a hand-off session

set corner [string tolower $::env(HANDOFF_CORNER)]
set views $::env(HANDOFF_DIR)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
