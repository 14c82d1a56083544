# Scan chain faults
import re
import sys


# Read the flops of every chain, from scan_in to scan_out
def read_chains(path):
    chains = {}
    flops = None
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "chain":
                flops = chains.setdefault(int(words[1]), [])
            else:
                flops.append(words[0])
    return chains


def si_connection(text, name):
    # Find the instance by its plain or escaped name, then its SI pin
    header = re.compile(r"^ *\S+ +" + r"(?:\\" + re.escape(name) + r" |" + re.escape(name) + r") *\(", re.M)
    match = header.search(text)
    if match is None:
        sys.exit(f"break_chain: no instance {name}")
    end = text.index(");", match.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.end(), end)
    if pin is None:
        sys.exit(f"break_chain: {name} has no SI connection")
    return pin.start(1), pin.end(1)


def main():
    netlist, chain_path, fault, chain, output = sys.argv[1:6]
    chain = int(chain)
    flops = read_chains(chain_path)[chain]
    with open(netlist) as source:
        text = source.read()

    # Exchange the scan inputs of flops a third and two thirds along the chain
    # The chain then skips the third between them, which closes into a loop.
    if fault == "swap":
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        first_span = si_connection(text, first)
        second_span = si_connection(text, second)
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        for span, net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            text = text[:span[0]] + net + text[span[1]:]
        print(f"break_chain: chain {chain}, swapped SI of {first} ({first_net.strip()}) "
              f"and {second} ({second_net.strip()})")

    # Cut the scan input of the flop in the middle of the chain
    elif fault == "cut":
        flop = flops[len(flops) // 2]
        span = si_connection(text, flop)
        print(f"break_chain: chain {chain}, cut SI of {flop} from {text[span[0]:span[1]].strip()}")
        text = text[:span[0]] + text[span[1]:]
    else:
        sys.exit(f"break_chain: unknown fault {fault}")

    with open(output, "w") as copy:
        copy.write(text)
    print(f"break_chain: wrote {output}")


if __name__ == "__main__":
    main()
