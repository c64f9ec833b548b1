#!/usr/bin/env python3
import os
import sys

# writes a copy of a constraints file in which the net into one pin is given a fixed delay, as an
# enable or a clock branch that the router had made that much slower


def fail(text):
    print(f"delay_pin: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: delay_pin.py SDC OUT PIN DELAY_PS")
    source, out, pin, delay = sys.argv[1:]
    try:
        delay = float(delay)
    except ValueError:
        fail(f"{delay} is not a delay")
    if not os.path.isfile(source):
        fail(f"{source} is missing")
    with open(source) as handle:
        text = handle.read()

    # the driver is found at run time, and a pin that is missing stops the timer's read of the file
    lines = [
        "",
        f"# planted fault: the net into {pin} {delay:g} ps slow",
        f"set planted_name {{{pin}}}",
        "set planted_pin [get_pins $planted_name]",
        "if {[llength $planted_pin] != 1} {",
        "  error \"delay_pin: [llength $planted_pin] pins named $planted_name\"",
        "}",
        "set planted_driver [get_pins -of_objects [get_nets -of_objects $planted_pin] -filter \"direction == output\"]",
        "if {[llength $planted_driver] != 1} {",
        "  error \"delay_pin: no single driver of the net into $planted_name\"",
        "}",
        f"sta::set_assigned_delay -net -from $planted_driver -to $planted_pin {delay:g}",
    ]
    # an unchanged copy keeps its time, so that make does not time the planted layout again
    planted = text.rstrip("\n") + "\n" + "\n".join(lines) + "\n"
    if os.path.isfile(out) and open(out).read() == planted:
        print(f"delay_pin: {out} is already planted")
        return 0
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write(planted)
    print(f"delay_pin: {out} is {source} with the net into {pin} {delay:g} ps slow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
