"""Scan chain helpers"""
import odb


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Step back from a net through the buffer that drives it
def buffer_input(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            return iterm.getInst().findITerm("A").getNet()
    return None


# Find the flops whose data input comes from an asynchronous port, straight or through buffers
# Global placement's timing repair can buffer a port net.
def first_stages(flops, ports):
    found = set()
    for inst in flops:
        net = inst.findITerm("D").getNet()
        while net is not None and not any(bterm.getName() in ports for bterm in net.getBTerms()):
            net = buffer_input(net)
        if net is not None:
            found.add(inst.getName())
    return found


def output_net(block, inst):
    term = inst.findITerm("QN")
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, inst.getName() + "_scan_q"))
    return term.getNet()


# Connect scan_in, the flops and scan_out of each chain in order
def connect(block, orders, first_chain=0):
    for chain, order in enumerate(orders):
        index = first_chain + chain
        source = block.findBTerm(f"scan_in[{index}]")
        sink = block.findBTerm(f"scan_out[{index}]")
        if source is None or sink is None:
            raise SystemExit(f"scan_stitch: no ports for chain {index}")
        net = source.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_in[{index}]")
            source.connect(net)
        for inst in order:
            inst.findITerm("SI").disconnect()
            inst.findITerm("SI").connect(net)
            net = output_net(block, inst)

        # Move scan_out off its tie net and drop a tie left without loads
        old = sink.getNet()
        sink.disconnect()
        sink.connect(net)
        if old is not None and not old.getBTerms() and len(old.getITerms()) == 1:
            odb.dbInst_destroy(old.getITerms()[0].getInst())
            odb.dbNet_destroy(old)


# Write the chain list and report the lengths
def report(path, orders, first_chain=0):
    with open(path, "w") as stream:
        for chain, order in enumerate(orders):
            index = first_chain + chain
            stream.write(f"chain {index} scan_in[{index}] scan_out[{index}] {len(order)}\n")
            for inst in order:
                stream.write(f"  {inst.getName()}\n")
    lengths = [len(order) for order in orders]
    for chain, length in enumerate(lengths):
        print(f"scan_stitch: chain {first_chain + chain} has {length} flops")
    print(f"scan_stitch: {sum(lengths)} flops in {len(orders)} chains, {min(lengths)} to {max(lengths)}")
