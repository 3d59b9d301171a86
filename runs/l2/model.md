# L2 memory-port model check

`make model` (blocks/l2/model.mk) on blocks/l2/model/memory_port.m, with rumur 2025.02.02 from Debian's packages:

    Status:

    	No error found.

    State Space Explored:

    	1813 states, 5524 rules fired in 0s.

Every cover statement was hit, among them a miss at once after a reset between a fill read and its response (24 times) and between writeback beats (72 times), and a stale beat dropped while a miss waited (192 times). The liveness property (drains to idle) held.

With the guard `idle_seen` taken out of the rule that lets a fill read go out (a copy under build/model/bad, not committed), the checker exits 1:

    invariant "memory owes at most one read" failed

after a trace that begins with a reset while a read is owed.
