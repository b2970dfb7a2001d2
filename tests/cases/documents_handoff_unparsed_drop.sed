# ==============================================================================
# documents_handoff_unparsed_drop.sed
# Drop lines of both rails in another form
# ==============================================================================
# input: handoff SIGNOFF_REPORT

s/ mV at \(u_\)/ mV near \1/
