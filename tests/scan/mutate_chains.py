import os
import sys
from pathlib import Path

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_chains  # noqa: E402


def write_description(path, chains):
    lines = []
    for index, chain in enumerate(chains):
        lines.append("\t".join(["chain", str(index), chain["in"], chain["out"]]))
        lines += ["\t".join(element) for element in chain["elements"]]
    Path(path).write_text("\n".join(lines) + "\n")


def q_net(block, name):
    return block.findInst(name).findITerm("Q").getNet()


def out_buffer(block, chain):
    return block.findBTerm(chain["out"]).getNet().getFirstOutput().getInst()


def reconnect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def flop_positions(chain):
    return [position for position, element in enumerate(chain["elements"]) if element[0] == "flop"]


def main():
    source_odb, source_chains, mutation, out_odb, out_chains = sys.argv[1:6]
    chains = check_chains.read_description(source_chains)
    db = odb.dbDatabase.create()
    odb.read_db(db, source_odb)
    block = db.getChip().getBlock()

    if mutation == "cut":
        # one flop of chain 3 takes its own Q again
        name = chains[3]["elements"][1000][1]
        inst = block.findInst(name)
        reconnect(inst.findITerm("SCD"), inst.findITerm("Q").getNet())

    elif mutation == "no_lockup":
        # the flop after the lockup takes the launching flop's Q directly
        chain = next(chain for chain in chains if any(e[0] == "lockup" for e in chain["elements"]))
        position = next(i for i, e in enumerate(chain["elements"]) if e[0] == "lockup")
        lockup = block.findInst(chain["elements"][position][1])
        capture = block.findInst(chain["elements"][position + 1][1])
        reconnect(capture.findITerm("SCD"), lockup.findITerm("D").getNet())
        odb.dbInst_destroy(lockup)
        del chain["elements"][position]

    elif mutation == "sync_end":
        # a synchronizer first stage of the end's domain leaves its chain and
        # becomes the end of chain 0
        flops = [inst for inst in block.getInsts() if check_chains.is_scan_flop(inst)]
        stages = check_chains.first_stages(block, flops)
        domain = chains[0]["elements"][-1][2]
        elements, position = next(
            (chain["elements"], i) for chain in chains[1:] for i in range(1, len(chain["elements"]) - 1)
            if chain["elements"][i][1] in stages
            and all(e[0] == "flop" and e[2] == domain for e in chain["elements"][i - 1:i + 2]))
        stage = block.findInst(elements[position][1])
        following = block.findInst(elements[position + 1][1])
        reconnect(following.findITerm("SCD"), stage.findITerm("SCD").getNet())
        reconnect(stage.findITerm("SCD"), q_net(block, chains[0]["elements"][-1][1]))
        reconnect(out_buffer(block, chains[0]).findITerm("A"), stage.findITerm("Q").getNet())
        chains[0]["elements"].append(elements.pop(position))

    elif mutation == "unbalanced":
        # the last 300 flops of chain 1 move to the end of chain 2
        moved = chains[1]["elements"][-300:]
        kept = chains[1]["elements"][:-300]
        first = block.findInst(moved[0][1])
        reconnect(out_buffer(block, chains[1]).findITerm("A"), q_net(block, kept[-1][1]))
        reconnect(first.findITerm("SCD"), q_net(block, chains[2]["elements"][-1][1]))
        reconnect(out_buffer(block, chains[2]).findITerm("A"), q_net(block, moved[-1][1]))
        chains[1]["elements"] = kept
        chains[2]["elements"] += moved

    elif mutation == "swapped_description":
        # the database is right and the description has two flops swapped
        elements = chains[5]["elements"]
        elements[10], elements[11] = elements[11], elements[10]

    else:
        print(f"unknown mutation {mutation}")
        sys.stdout.flush()
        os._exit(2)

    odb.write_db(db, out_odb)
    write_description(out_chains, chains)
    print(f"mutation {mutation} written to {out_odb}")
    sys.stdout.flush()
    os._exit(0)


main()
