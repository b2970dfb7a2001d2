# ==============================================================================
# documents_nak_garbled_retry.sed
# Retry 9 of the netlist run in another form
# ==============================================================================
# input: nak NAK_NETLIST_LOGS nak_replay.log

0,/^PASS retry 9: /s//PASS retry 9: at /
