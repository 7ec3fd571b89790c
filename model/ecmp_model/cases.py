"""Case file runner"""

from . import registers as reg
from .partition import Hit
from .top import EcmpModel

RESPONSES = {reg.OKAY: "OKAY", reg.SLVERR: "SLVERR", None: "NOT-TAKEN"}
HIT_FIELDS = ("group", "hash_a", "hash_b", "length", "acl_override", "acl_group")


def number(text):
    return int(text, 0)


def keywords(words):
    fields = {}
    for word in words:
        key, _, value = word.partition("=")
        fields[key] = value
    return fields


def describe(result):
    if result is None:
        return "not taken"
    if not result.dynamic:
        kind = "static"
    else:
        kind = "moved" if result.moved else "kept"
    text = f"member {result.member} next_hop 0x{result.next_hop:04X} port {result.port} length {result.length} {kind}"
    if not result.defined:
        text += " unspecified"
    if not result.settled:
        text += " unsettled"
    return text


def sample_pair(text):
    port, _, value = text.partition(":")
    return number(port), number(value)


def run_line(model, words):
    command, arguments = words[0], words[1:]

    if command == "write":
        strobe = number(arguments[2]) if len(arguments) > 2 else 0xF
        response = model.axi_write(number(arguments[0]), number(arguments[1]), strobe)
        return f"write {arguments[0]} {RESPONSES[response]}"

    if command == "read":
        answer = model.axi_read(number(arguments[0]))
        if answer is None:
            return f"read {arguments[0]} {RESPONSES[None]}"
        return f"read {arguments[0]} {RESPONSES[answer[0]]} 0x{answer[1]:08X}"

    if command == "table":
        select, address, data = (number(argument) for argument in arguments[:3])
        response = model.table_command(select, address, data)
        return f"table {select} 0x{address:03X} {RESPONSES[response]}"

    if command == "settle":
        return "settle " + ("done" if model.complete_table_command() else "idle")

    if command == "advance":
        model.advance(number(arguments[0]))
        return f"advance to cycle {model.cycle} time {model.time_now}"

    if command == "ticks":
        model.advance_ticks(number(arguments[0]))
        return f"advance to cycle {model.cycle} time {model.time_now}"

    if command == "sample":
        fields = keywords(arguments)
        load = sample_pair(fields["load"]) if "load" in fields else None
        depth = sample_pair(fields["depth"]) if "depth" in fields else None
        model.sample_cycle(load, depth)
        return " ".join(["sample"] + arguments)

    if command == "band":
        port = number(arguments[0])
        return f"band port {port} {model.quality.port_band(port)}"

    if command == "hit":
        fields = keywords(arguments)
        pipe = number(fields.pop("pipe", "0"))
        unknown = set(fields) - set(HIT_FIELDS)
        if unknown:
            raise ValueError(f"unknown hit fields {sorted(unknown)}")
        hit = Hit(**{key: number(value) for key, value in fields.items()})
        return f"hit pipe {pipe} group {hit.pointer()} time {model.time_now}: {describe(model.lookup(pipe, hit))}"

    if command == "core_reset":
        model.core_reset()
        return "core reset"

    if command == "cfg_reset":
        model.cfg_reset()
        return "cfg reset"

    raise ValueError(f"unknown command {command!r}")


def run_case(lines, candidates=4, echo=print):
    model = EcmpModel(candidates)
    outputs = []
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            output = run_line(model, words)
        except (ValueError, IndexError, KeyError) as error:
            raise ValueError(f"line {line_number}: {line.strip()}: {error}") from error
        outputs.append(output)
        if echo is not None:
            echo(output)
    return outputs
