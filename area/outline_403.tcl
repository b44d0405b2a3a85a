# ----------------------------------------------------------------------------
# outline_403.tcl  Core one row too tall, for the outline checks
# ----------------------------------------------------------------------------

# One row and seven sites more than the release's outline, on which the
# utilization check must fail
set core_rows_sites        {403 2821}
