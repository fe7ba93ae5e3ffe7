"""Circuits that an LVS database leaves unmatched"""
import collections
import sys
import time

import klayout.db as kdb

if len(sys.argv) != 2:
    sys.exit("usage: lvs_xref.py RUN.lvsdb")
start = time.time()
database = kdb.LayoutVsSchematic()
database.read(sys.argv[1])
print("lvs_xref: read", round(time.time() - start), "s", flush=True)
xref = database.xref()
status=collections.Counter()
for cp in xref.each_circuit_pair():
    a,b=cp.first(),cp.second()
    st=cp.status()
    status[str(st)]+=1
    if st != kdb.NetlistCrossReference.Match:
        print("circuit", a.name if a else None, b.name if b else None, st, flush=True)
        nets=[np for np in xref.each_net_pair(cp) if np.status()!=kdb.NetlistCrossReference.Match]
        print("  nets not matched:", len(nets))
        for np in nets[:25]:
            print("   net", np.first().expanded_name() if np.first() else None, "|", np.second().expanded_name() if np.second() else None, np.status())
        devs=[dp for dp in xref.each_device_pair(cp) if dp.status()!=kdb.NetlistCrossReference.Match]
        print("  devices not matched:", len(devs))
        for dp in devs[:10]:
            print("   dev", dp.first().expanded_name() if dp.first() else None, "|", dp.second().expanded_name() if dp.second() else None, dp.status())
        subs=[sp for sp in xref.each_subcircuit_pair(cp) if sp.status()!=kdb.NetlistCrossReference.Match]
        print("  subcircuits not matched:", len(subs))
        for sp in subs[:25]:
            print("   sub", sp.first().expanded_name() if sp.first() else None, sp.first().circuit_ref().name if sp.first() else None, "|", sp.second().expanded_name() if sp.second() else None, sp.second().circuit_ref().name if sp.second() else None, sp.status())
        pins=[pp for pp in xref.each_pin_pair(cp) if pp.status()!=kdb.NetlistCrossReference.Match]
        print("  pins not matched:", len(pins))
        for pp in pins[:20]:
            print("   pin", pp.first().expanded_name() if pp.first() else None, "|", pp.second().expanded_name() if pp.second() else None, pp.status())
print("lvs_xref: circuit pairs by status", dict(status))
