# Case of make check-ring-reset-case: the core shows itself out of reset as soon
# as it sees the request line low, without the ring's echo of its reset tag.
s/end else if (released \&\& (reset_echo_seen == reset_tag) \&\& !request_seen) begin/end else if (!request_seen) begin/
