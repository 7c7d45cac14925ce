import re
from collections import Counter
from dataclasses import dataclass, field

HEADER = "# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH, then the flops from scan_in to scan_out"
CHAIN = re.compile(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+)$")


@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str
    clock: str
    flops: list = field(default_factory=list)


class OrderError(Exception):
    pass


def read_order(path):
    """Chains in file order; any line out of place is an error."""
    chains = []
    expected = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#"):
                continue
            found = CHAIN.match(text)
            if found:
                if expected:
                    raise OrderError(f"{path}:{number}: chain {chains[-1].index} ends "
                                     f"{expected} flops short of its length")
                index, scan_in, scan_out, clock, length = found.groups()
                if int(index) != len(chains):
                    raise OrderError(f"{path}:{number}: chain {index} where chain {len(chains)} was due")
                chains.append(Chain(int(index), scan_in, scan_out, clock))
                expected = int(length)
            elif expected and re.fullmatch(r"[^\s#]\S*", text):
                chains[-1].flops.append(text)
                expected -= 1
            else:
                raise OrderError(f"{path}:{number}: unparsed line '{text}'")
    if expected:
        raise OrderError(f"{path}: chain {chains[-1].index} ends {expected} flops short of its length")
    if not chains:
        raise OrderError(f"{path}: no chains")
    counts = Counter(name for chain in chains for name in chain.flops)
    twice = sorted(name for name, count in counts.items() if count > 1)
    if twice:
        raise OrderError(f"{path}: {len(twice)} flops listed twice, such as {twice[0]}")
    return chains


def write_order(path, chains):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for chain in chains:
            handle.write(f"chain {chain.index} {chain.scan_in} {chain.scan_out} {chain.clock} {len(chain.flops)}\n")
            handle.writelines(name + "\n" for name in chain.flops)
