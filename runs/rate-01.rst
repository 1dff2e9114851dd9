..
   ---------------------------------------------------------------------
   rate-01.rst    Packet rate against the crypto round trip
   ---------------------------------------------------------------------

================================================
Run rate-01: Packet Rate Against the Round Trip
================================================

The packet rate was measured in simulation of release 1.5's RTL (the
sources as the make rule ``src`` patches them, commit 78b2170), at fixed
crypto round trips, to find the mean round trip up to which one packet
every 10 cycles holds. The bench has no such case, so a copy of the bench
in a scratch folder took the measurement task below, and nothing of it
entered the repository's bench. Each case ran alone in the simulator
with the file list of ``make check-checksum-bench`` (functional cell and
SRAM models, zero delay), two threads, seed 1 for the simulator.

The task installs 8 inbound SAs (0 to 7, IPv4 outer headers, each with
a random cipher setting that makes a 64-byte packet a whole number of
blocks) and sends 600 packets of 64 bytes, each on a random one of them.
The crypto model answers every job after the same round trip, from the
job taken on its lane to the completion offered, and every output is
ready. The rate is that of the bench's workload case: cycles per packet
between the 50th and the 550th packet, at ingress and at egress. The
residence is the mean, over the 600 packets, of the cycle in which the
packet's last egress beat was taken less the cycle in which its first
beat was taken at ingress; every packet left, so the task forms it from
the sums of both lists.

::

    task automatic run_residence();
      int sas[$];
      int count;
      int fa;
      int fe;
      int latency;
      real in_rate;
      real out_rate;
      real total;
      if (!$value$plusargs("latency=%d", latency))
        latency = 300;
      sb.latency_min = latency;
      sb.latency_max = latency;
      reset_cluster(8);
      for (int s = 0; s < 8; s++) begin
        outer_version[s] = 4;
        install(s, inbound_sa_64(s), 0, 0, 0, 4);
        sas.push_back(s);
      end
      count = 600;
      drain();
      fa = sb.accept_cycles.size();
      fe = sb.egress_cycles.size();
      for (int i = 0; i < count; i++) begin
        int s;
        s = sas[rng.below(sas.size())];
        send(inbound(s, plain_64(s), 64));
      end
      drain(100000);
      in_rate = rate(sb.accept_cycles, fa + 50, fa + count - 50);
      out_rate = rate(sb.egress_cycles, fe + 50, fe + count - 50);
      total = 0.0;
      for (int i = 0; i < count; i++)
        total += real'(sb.egress_cycles[fe + i] - sb.accept_cycles[fa + i]);
      $display("PROBE latency %0d accepted %0d egressed %0d in %.2f out %.2f residence %.1f", latency,
               sb.accept_cycles.size() - fa, sb.egress_cycles.size() - fe, in_rate, out_rate, total / count);
      finish_run(sas);
    endtask

The task was added before the bench's main block and selected by
``+test=residence`` with ``+seed=S +latency=L``.

1. Results
==========

Every case ended with the bench's verdict BENCH PASS: all 600 packets
were forwarded and checked, and the scoreboard's final checks passed.
The following table gives each case. The thread time is 64 times the
ingress rate less the round trip: at a rate slower than the bus's 8
cycles every thread is taken, so this is the mean time for which a
thread holds its packet besides the round trip.

==========  ====  ================  ===============  ==============  ===================  =============
Round trip  Seed  Ingress (cycles)  Egress (cycles)  Residence       Residence less the   Thread time
(cycles)          per packet        per packet       (cycles)        round trip           less the trip
==========  ====  ================  ===============  ==============  ===================  =============
300         1     8.00              7.98             421.6           121.6                bus-bound
450         1     9.00              8.94             562.4           112.4                126.0
500         2     9.74              9.72             610.4           110.4                123.4
500         3     9.77              9.73             611.9           111.9                125.3
520         1     10.01             9.97             626.6           106.6                120.6
520         2     10.01             9.99             626.8           106.8                120.6
520         3     10.05             10.00            628.0           108.0                123.2
540         2     10.42             10.41            652.3           112.3                126.9
540         3     10.41             10.37            652.6           112.6                126.2
600         1     11.28             11.24            707.5           107.5                121.9
==========  ====  ================  ===============  ==============  ===================  =============

2. Reading
==========

The cluster's own steps hold a thread about 125 cycles besides the round
trip (121 to 127 in the thread-bound cases), so 64 threads carry one
packet every 10 cycles up to a mean round trip of about 515 cycles: 500
cycles gave 9.72 to 9.77 cycles per packet, and 520 cycles gave 9.97 to
10.05, just over the limit. A packet's residence from ingress to egress
exceeds the round trip by 107 to 122 cycles; the thread time is longer,
because a thread also waits for its lifetime acknowledgement and its
credit's return after the packet has left.

The run covers one workload: 64-byte inbound packets on 8 SAs under
IPv4. Other header sizes, outbound packets, UDP encapsulation and
back-pressure at any output change the cluster's own time, and were not
measured here.
