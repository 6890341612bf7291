# ==========================================================================
# __main__.py  Seeded command vectors for the testbench
# ==========================================================================

import argparse
import random

from .engine import Engine, Status, lookup
from .layout import Geometry
from .page import Page


def vectors(geometry, seed, count):
    rng = random.Random(seed)
    page = Page(geometry)
    engine = Engine(page)
    lanes, slots = range(geometry.lanes), range(geometry.slots)

    for _ in range(count):
        roll = rng.random()
        out_lane, out_slot = rng.choice(lanes), rng.choice(slots)

        if roll < 0.15:
            engine.disconnect(out_lane, out_slot)
            yield f"disconnect {out_lane} {out_slot}"
        elif roll < 0.30:
            value = lookup(page, out_lane, out_slot).register()
            yield f"lookup {out_lane} {out_slot} result 0x{value:08x}"
        else:
            in_lane, in_slot = rng.choice(lanes), rng.choice(slots)

            # Mostly free endpoints, so that the map fills and chains form
            if roll < 0.9:
                held = page.egress_map()
                free_egress = [(b, t) for b in lanes for t in slots if (b, t) not in held]
                used_ingress = set(held.values())
                free_ingress = [(a, s) for a in lanes for s in slots if (a, s) not in used_ingress]
                if free_egress:
                    out_lane, out_slot = rng.choice(free_egress)
                    in_lane, in_slot = rng.choice(free_ingress)

            result = engine.connect(in_lane, in_slot, out_lane, out_slot)
            error = "" if result.status is Status.OK else f" error {result.status.name}"
            yield f"connect {in_lane} {in_slot} {out_lane} {out_slot} result 0x{result.register():08x}{error}"

    for slot in slots:
        yield f"word {slot} 0x{page.raw(slot):064x}"


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--size", default="16,16,64", help="lanes,middles,slots")
    arguments = parser.parse_args()

    lanes, middles, slots = (int(part) for part in arguments.size.split(","))
    for line in vectors(Geometry(lanes, middles, slots), arguments.seed, arguments.count):
        print(line)


if __name__ == "__main__":
    main()
