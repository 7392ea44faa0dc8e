# Repair options of the layout tool
# No limit asks for crosstalk cures, and on this die their buffers crowded the routes, so the
# repairs leave them out. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
