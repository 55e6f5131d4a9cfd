import argparse
from multiprocessing import Pool

from model.swf_model import PORTS, SLOT_CYCLES
from model.traffic import run

PAYLOAD_BITS = 480
PORT_SHARE = 0.9375
HOT_SPOT_DESTINATION = 0


def gigabits(cells_per_slot):
    return cells_per_slot * PAYLOAD_BITS / SLOT_CYCLES


def measure(job):
    planes, load, hot_spot, warm_up, window, seed = job
    destinations = [[HOT_SPOT_DESTINATION]] * PORTS if hot_spot else None
    completions, sources, sinks, model = run(planes, warm_up + window, [load] * PORTS,
                                             destinations=destinations, seed=seed)
    first_cycle = warm_up * SLOT_CYCLES
    accepted = [sum(1 for cycle in cycles if cycle >= first_cycle) / window for cycles in completions]
    offered = [1.0] * PORTS
    if load < 1.0:
        offered = [sum(1 for slot in source.arrival_slots if slot >= warm_up) / window for source in sources]
    return {
        "planes": planes,
        "load": load,
        "hot_spot": hot_spot,
        "accepted": accepted,
        "offered": offered,
        "backlog": [len(source.waiting) for source in sources],
        "delivered": sum(sink.cells for sink in sinks),
        "fails": list(model.fail_count),
    }


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def uniform_table(results):
    rows = []
    for result in results:
        accepted = result["accepted"]
        shortfall = [offered - taken for offered, taken in zip(result["offered"], accepted)]
        lowest = min(range(PORTS), key=lambda port: (accepted[port], -port))
        worst = max(range(PORTS), key=lambda port: (shortfall[port], port))
        traffic = "Bernoulli 0.9375" if result["load"] < 1.0 else "saturated"
        rows.append([
            result["planes"], traffic, lowest, f"{accepted[lowest]:.3f}",
            f"{gigabits(accepted[lowest]):.1f}", f"{sum(accepted) / PORTS:.3f}",
            f"{shortfall[worst]:.3f} (port {worst})" if shortfall[worst] >= 0.0005 else "none",
            max(result["backlog"]) if result["load"] < 1.0 else "",
        ])
    header = ["Planes", "Traffic", "Lowest port", "Accepted", "Gb/s", "Mean", "Largest shortfall",
              "Backlog"]
    return table(header, rows)


def per_port_table(results):
    header = ["Port"] + [f"{result['planes']} planes, {'saturated' if result['load'] >= 1.0 else 'share'}"
                         for result in results]
    rows = [[port] + [f"{result['accepted'][port]:.3f}" for result in results] for port in range(PORTS)]
    return table(header, rows)


def hot_spot_table(results):
    header = ["Port"]
    for result in results:
        traffic = "saturated" if result["load"] >= 1.0 else "share"
        header += [f"Accepted ({traffic})", f"Share ({traffic})"]
    starved = [port for port in range(PORTS) if all(result["accepted"][port] == 0 for result in results)]
    rows = []
    for port in range(PORTS):
        if port in starved:
            continue
        row = [port]
        for result in results:
            total = sum(result["accepted"])
            row += [f"{result['accepted'][port]:.3f}", f"{100 * result['accepted'][port] / total:.1f}%"]
        rows.append(row)
    if starved:
        rows.append([f"{starved[0]} to {starved[-1]}"] + ["0.000", "0.0%"] * len(results))
    rows.append(["all"] + [cell for result in results for cell in (f"{sum(result['accepted']):.3f}", "100%")])
    return table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Plane-count throughput runs of the reference model.")
    parser.add_argument("--warm-up", type=int, default=500, help="slots before the window")
    parser.add_argument("--window", type=int, default=2000, help="slots measured")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    uniform_jobs = [(planes, load, False, options.warm_up, options.window, options.seed)
                    for planes in (3, 4) for load in (PORT_SHARE, 1.0)]
    hot_spot_jobs = [(4, load, True, options.warm_up, options.window, options.seed)
                     for load in (PORT_SHARE, 1.0)]
    with Pool(options.jobs) as pool:
        results = pool.map(measure, uniform_jobs + hot_spot_jobs)
    uniform = results[:len(uniform_jobs)]
    hot_spot = results[len(uniform_jobs):]

    print(f"Window {options.window} slots after {options.warm_up} slots of warm-up, seed {options.seed}.")
    print()
    print("Uniform destinations, lowest port and mean, cells a slot:")
    print()
    print(uniform_table(uniform))
    print()
    print("Uniform destinations, every port, cells a slot:")
    print()
    print(per_port_table(uniform))
    print()
    print(f"Hot spot, every port to port {HOT_SPOT_DESTINATION}, 4 planes, cells a slot:")
    print()
    print(hot_spot_table(hot_spot))


if __name__ == "__main__":
    main()
