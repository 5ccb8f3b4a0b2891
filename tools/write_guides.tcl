# Global route guides kept in a routed database

source flow/$::env(LEVEL)/config.tcl
source flow/common/kit.tcl
read_db $::env(STAGE_IN)
write_guides $::env(GUIDES_OUT)
