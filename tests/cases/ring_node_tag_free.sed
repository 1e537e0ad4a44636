# Case of make check-ring-reset-case: the reset tag toggles in each cycle of the
# core reset instead of taking the inverse of the echo that the core sees.
s/      reset_tag <= !reset_echo_seen;/      reset_tag <= !reset_tag;/
