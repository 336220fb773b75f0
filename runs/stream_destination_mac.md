# Destination MAC of the stream

The device sends its stream datagrams to the MAC that it learns from the host:
the sender MAC of an ARP request, or the Ethernet source of an IPv4 frame with
a good header, whose sender IP is `HOST_IP` (Interface, Stream datagrams). No
testbench checked that rule in a way that a wrong comparison could break. The
top-level checker kept only the payload of each stream datagram, and the one
ARP request of the short run came from the host, whose own requests teach the
same MAC. The host unit testbench accepted any destination until the host's
ARP request had been seen. So a receive path that learnt from every ARP sender
other than `HOST_IP`, and never from the host's own, passed every test.

## Checks added

Every stream datagram of the top-level runs is now checked against the rule,
applied to the frames that the host sent, together with its destination IP
and port, and the device's MAC, IP and source port. A datagram that starts
within 1 us of a change may carry either MAC, and at the RTL below none
started that close. The disturbed pass of the short run sends two ARP
requests while records stream and no host frame follows for a while.

| Line | Sender MAC | Sender IP | Stream afterwards | Datagrams in the window |
|---|---|---|---|---|
| 58 | 02:00:00:00:00:03 | 192.168.1.3 | stays with the host's MAC | 2 in 132 us |
| 62 | 02:00:00:00:00:11 | `HOST_IP` | goes to 02:00:00:00:00:11 until the label reset request | 5 in 185 us |

A window without a datagram fails the check, so the web cannot move its
datagrams out of a window silently. ARP replies are now checked against the
station that asked, in their Ethernet header as well as their target fields.

## Runs

The two faults were planted in copies of the RTL (`TOP_RTL_DIR`) at a5ba432.
In `rtl/host/ethernet_receive.sv` the comparison `arp_sender_ip == host_ip`
that sets `arp_sender_is_host` was replaced.

| Run of `tests/top/run.sh short` at a5ba432 | Result | stream_header failures |
|---|---|---|
| Present RTL | 2,919 passed, 0 failed (2,877 before the new checks) | none, 29 datagrams to the host's MAC and 5 to 02:00:00:00:00:11 |
| `arp_sender_ip != host_ip` | 2,912 passed, 7 failed | every datagram of both windows went to 02:00:00:00:00:03 |
| `1'b0` | 2,914 passed, 5 failed | the 5 datagrams of the line 62 window went to the host's MAC |

```
[check] FAIL stream_header: stream datagram starting at 2643555586 ps went to 02:00:00:00:00:03
        192.168.1.1:17992 from 02:50:c2:a4:47:01 192.168.1.100:18024, expected 02:00:00:00:00:01 ...
[check] after request 58 (ARP request from a third station): 2 stream datagrams to
        02:00:00:00:00:01 in the 132.3 us up to the next frame
2912 passed, 7 failed
```

## Not checked

No top-level mode writes `HOST_IP`, `HOST_PORT`, the MAC registers or
`DEVICE_IP`, so the checker's handling of those writes has not run there, and
no top-level datagram leaves while no MAC is learnt. Every top-level frame
carries the same address as its Ethernet source and ARP sender MAC.
