# Changes that the ring node of revision 1.1 must give against release 1.0,
# by endpoint (register and pin) and by register

# A ring reset now leaves an open core handshake running, and the request
# machine's last state also ends on discard
changed request_state[0]/D
changed request_state[1]/D
changed request_state[2]/D
changed host_req/D

# The new register that drops the answer to a request taken before a reset
new discard
changed discard/D
changed discard/CLK

# response_ready is now held low by discard, and the sender starts on it
changed send_active/D
changed send_response/D
changed send_index[0]/D
changed send_index[1]/D
changed send_index[2]/D
changed send_index[3]/D
