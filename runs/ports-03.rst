ports-03: false packets that follow each other, cut at the local output
=======================================================================

Release 1.4 left one part of the reject list's mend open: false packets that
follow each other without idle lanes delayed the local output past the
interface notes' limits. This record gives the runs that found the cause and
the results before the mend (the RTL of release 1.4, 861df51) and after it
(de2a725). Every run was built with Verilator from
``tests/ports/nipissing_rpt_ports_tb.sv`` as at da59817; the runs on
861df51 used that bench with 861df51's RTL in a separate checkout.

Cause
-----

By the rules for the sender, a packet's header never shares a word with the
CRC lane of the previous packet of its stream. A false packet placed while
hunting in a flat picture is often followed in its last word by the next
false header of the same value pair. Its last word then gave the realigner
two output words (the lanes held from the word before with the first lanes
of that word, and the rest with the CRC lane), while the next packet's lanes
went into the holding register and left one word later: one word more into
the local FIFO than the link brought, for each such pair. The mend
(de2a725) cuts a packet placed while hunting that ends in the word where the
next local packet of its stream starts: only its CRC-lane word goes on,
marked bad, and none of it when its header would be in the words left out
(specification, Local output).

Measurement
-----------

The bench's latency monitor finds each lv packet on the link. In the flat
picture of two lane values, the first matching run of lanes after the
previous packet can lie before the packet itself, which overstated the
latency of false packets. The monitor now takes a false packet's position
from the tracker's own placements (a probe built with ``PORTS_PROBE``, which
``make port-checks`` sets), so the figures of runs/ports-02.rst (false lanes
at ``n + 9`` and ``n + 10`` at 8 of 12 alignments of the 64-lane picture)
came from that overstatement. With the probe, 861df51's RTL kept false lanes
within ``n + 8`` at every alignment of that picture; the measured misses of
861df51 are a true local packet at ``n + 8`` after the 28-lane picture.

Sweep
-----

``make reject-alternate-sweep``: the port case ``reject_alternate`` with
the false packets moved against the word (``+lost`` 1 to 12) and a picture
of 64 or 28 payload lanes. Columns: false packets on lv (cut ones among
them), the latest edge after ``n`` of their lanes, true local packets after
the picture on lv of 6, the latest edge of their lanes.

.. list-table::
   :header-rows: 1

   * - picture, lost
     - 861df51
     - de2a725
   * - 64, 1 to 12
     - each: 5 false (0 cut), ``n + 8``; 6 of 6 true, ``n + 5``; PASS
     - each: 4 false (1 cut), ``n + 6``; 6 of 6 true, ``n + 5``; PASS
   * - 28, 1
     - 4 false, ``n + 7``; 6 of 6, ``n + 8``; FAIL
     - 3 false (1 cut), ``n + 5``; 6 of 6, ``n + 5``; PASS
   * - 28, 2
     - 4 false, ``n + 7``; 6 of 6, ``n + 8``; FAIL
     - 3 false (1 cut), ``n + 6``; 6 of 6, ``n + 6``; PASS
   * - 28, 7
     - 3 false, ``n + 6``; 6 of 6, ``n + 7``; PASS
     - 3 false (1 cut), ``n + 5``; 6 of 6, ``n + 6``; PASS
   * - 28, 10
     - 3 false, ``n + 6``; 6 of 6, ``n + 7``; PASS
     - 2 false (0 cut), ``n + 5``; 6 of 6, ``n + 6``; PASS
   * - 28, 3 4 5 6 8 9 11 12
     - 3 or 4 false, ``n + 6`` or ``n + 7``; 5 of 6, ``n + 5``; FAIL
     - 2 to 4 false, ``n + 5`` or ``n + 6``; 5 of 6, ``n + 5``; FAIL

After the mend every delivered lane, false or true, is on ``lv_data`` after
edge ``n + 6`` at the latest. The eight 28-lane alignments that fail lose
the first local packet after the picture in both RTLs: the last false packet
runs past the picture and covers its header (specification, Parser,
weaknesses). The sweep of both pictures therefore still fails and stays out
of CI; ``make reject-alternate-sweep-64`` (the 12 alignments of the 64-lane
picture) runs in CI.

Port cases
----------

``reject_alternate_short`` (picture of 28 lanes, one lane lost) joins the
port cases: on 861df51 it fails ("lv true packet with header c1b53006: a
lane on lv_data after edge n + 8"), on de2a725 it passes (false lanes at
``n + 5``, true at ``n + 5``). ``make port-checks`` and
``make final-port-checks`` pass all 26 cases at da59817. Built without
``PORTS_PROBE``, as in the mends' extra benches, ``reject_alternate`` and
``reject_alternate_short`` pass too (false lanes at ``n + 7`` and ``n + 5``
by the first matching run). The locked bench's run ``crc_errors`` gives the
same three errors on de2a725 as on 861df51.
