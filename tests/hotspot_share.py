import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.swf_model import PORTS, REVISIONS, SLOT_CYCLES  # noqa: E402
from model.traffic import hot_spot_shares  # noqa: E402

CELL_PAYLOAD_BITS = 480
PERIOD_NS = 1.0


def main():
    parser = argparse.ArgumentParser(
        description="Print the reference model's hot-spot shares as the testbench's hotspot_share run does.")
    parser.add_argument("--revision", choices=REVISIONS, action="append",
                        help="revision to run (both if omitted)")
    parser.add_argument("--hot-port", type=int, default=5)
    parser.add_argument("--start-slot", type=int, default=2)
    parser.add_argument("--first-slot", type=int, default=64)
    parser.add_argument("--slots", type=int, default=500)
    options = parser.parse_args()

    window_ns = options.slots * SLOT_CYCLES * PERIOD_NS
    for revision in options.revision or REVISIONS:
        cells, busy = hot_spot_shares(revision, options.hot_port, options.start_slot, options.first_slot,
                                      options.slots)
        print(f"revision {revision}")
        print(f"hot spot share: cells per ingress port at egress {options.hot_port}: "
              f"{' '.join(str(count) for count in cells)} in {options.slots} slots")
        for port in range(PORTS):
            print(f"FIGURE hotspot_share_port_{port}_gbps {cells[port] * CELL_PAYLOAD_BITS / window_ns:.2f}")
        print(f"FIGURE hotspot_share_total_gbps {sum(cells) * CELL_PAYLOAD_BITS / window_ns:.2f}")
        if busy != options.slots * SLOT_CYCLES:
            print(f"egress {options.hot_port} presented beats in {busy} of {options.slots * SLOT_CYCLES} cycles")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
