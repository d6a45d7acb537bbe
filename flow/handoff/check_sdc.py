#!/usr/bin/env python3
"""Standard commands in hand-off SDCs"""

import argparse
import sys

# SDC 2.1 and the Tcl commands that it allows
SDC_COMMANDS = {
    'current_instance', 'expr', 'list', 'set', 'set_hierarchy_separator', 'set_units', 'sdc_version',
    'all_clocks', 'all_inputs', 'all_outputs', 'all_registers', 'current_design', 'get_cells', 'get_clocks',
    'get_lib_cells', 'get_lib_pins', 'get_libs', 'get_nets', 'get_pins', 'get_ports',
    'create_clock', 'create_generated_clock', 'group_path', 'set_clock_gating_check', 'set_clock_groups',
    'set_clock_latency', 'set_clock_sense', 'set_sense', 'set_clock_transition', 'set_clock_uncertainty',
    'set_data_check', 'set_disable_timing', 'set_false_path', 'set_ideal_latency', 'set_ideal_network',
    'set_ideal_transition', 'set_input_delay', 'set_max_delay', 'set_max_time_borrow', 'set_min_delay',
    'set_min_pulse_width', 'set_multicycle_path', 'set_output_delay', 'set_propagated_clock',
    'set_case_analysis', 'set_drive', 'set_driving_cell', 'set_fanout_load', 'set_input_transition', 'set_load',
    'set_logic_dc', 'set_logic_one', 'set_logic_zero', 'set_max_area', 'set_max_capacitance', 'set_max_fanout',
    'set_max_transition', 'set_min_capacitance', 'set_operating_conditions', 'set_port_fanout_number',
    'set_resistance', 'set_timing_derate', 'set_voltage', 'set_wire_load_min_block_size', 'set_wire_load_mode',
    'set_wire_load_model', 'set_wire_load_selection_group',
    'create_voltage_area', 'set_level_shifter_strategy', 'set_level_shifter_threshold',
    'set_max_dynamic_power', 'set_max_leakage_power',
}


class Script:
    """Commands of a Tcl script, with those in command substitutions"""

    def __init__(self, text):
        self.text = text
        self.position = 0
        self.line = 1
        self.commands = []
        self.expansions = []
        self.variables_set = set()
        self.variables_used = []

    def peek(self):
        return self.text[self.position] if self.position < len(self.text) else ''

    def advance(self):
        character = self.text[self.position]
        self.position += 1
        if character == '\n':
            self.line += 1
        return character

    def fail(self, message):
        raise ValueError(f'line {self.line}: {message}')

    def script(self, closing=''):
        while True:
            while self.peek() and self.peek() in ' \t\n;':
                self.advance()
            if self.peek() == '\\' and self.text[self.position + 1:self.position + 2] == '\n':
                self.advance()
                self.advance()
                continue
            if not self.peek():
                if closing:
                    self.fail(f'no closing {closing}')
                return
            if self.peek() == closing:
                self.advance()
                return
            if self.peek() == '#':
                while self.peek() and self.peek() != '\n':
                    if self.advance() == '\\' and self.peek():
                        self.advance()
                continue
            self.command(closing)

    def command(self, closing):
        line = self.line
        words = []
        while True:
            while self.peek() in (' ', '\t'):
                self.advance()
            if self.peek() == '\\' and self.text[self.position + 1:self.position + 2] == '\n':
                self.advance()
                self.advance()
                continue
            if not self.peek() or self.peek() in '\n;' or (closing and self.peek() == closing):
                break
            words.append(self.word(closing))
        if words:
            self.commands.append((line, words))
            if words[0] == 'set' and len(words) >= 2:
                self.variables_set.add(words[1])

    def word(self, closing):
        if self.text.startswith('{*}', self.position):
            self.expansions.append(self.line)
            self.position += 3
        start = self.position
        if self.peek() == '{':
            self.braced()
            return self.text[start + 1:self.position - 1]
        if self.peek() == '"':
            self.advance()
            while self.peek() != '"':
                if not self.peek():
                    self.fail('no closing quote')
                self.character()
            self.advance()
            return self.text[start + 1:self.position - 1]
        while self.peek() and self.peek() not in ' \t\n;' and not (closing and self.peek() == closing):
            self.character()
        return self.text[start:self.position]

    def braced(self):
        depth = 0
        while True:
            if not self.peek():
                self.fail('no closing brace')
            character = self.advance()
            if character == '\\' and self.peek():
                self.advance()
            elif character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
                if depth == 0:
                    return

    def character(self):
        character = self.advance()
        if character == '\\' and self.peek():
            self.advance()
        elif character == '[':
            self.script(']')
        elif character == '$':
            start = self.position
            while self.peek() and (self.peek().isalnum() or self.peek() in '_:'):
                self.advance()
            self.variables_used.append((self.line, self.text[start:self.position]))


def port_delay_problems(words):
    """A port delay's budget must be a number from the clock's edge"""
    flags = {'-max', '-min', '-rise', '-fall', '-add_delay', '-clock_fall', '-level_sensitive',
             '-network_latency_included', '-source_latency_included'}
    positional = []
    rest = iter(words[1:])
    for word in rest:
        if word in ('-clock', '-reference_pin'):
            if word == '-reference_pin':
                return ['the budget counts from a reference pin']
            next(rest, None)
        elif word not in flags:
            positional.append(word)
    if len(positional) != 2:
        return [f'{words[0]} with {len(positional)} values and objects, not 2']
    try:
        float(positional[0])
    except ValueError:
        return [f'budget {positional[0]} is no number']
    return []


def check(path):
    """Problems of one SDC, as lines of text"""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        return [f'cannot read it: {error.strerror}']
    problems = []
    first = text.split('\n', 2)[:2]
    if not any(line.startswith('# Written by ') for line in first):
        problems.append('no "# Written by" line among its first two lines')
    script = Script(text)
    try:
        script.script()
    except ValueError as error:
        return problems + [f'unparsed: {error}']
    if not script.commands:
        problems.append('no commands')
    expanded = set(script.expansions)
    for line, words in script.commands:
        if words[0] == 'source':
            problems.append(f'line {line}: sources a file')
        elif words[0] not in SDC_COMMANDS:
            problems.append(f'line {line}: {words[0]} is no SDC command')
        elif words[0] in ('set_input_delay', 'set_output_delay') and line not in expanded:
            problems += [f'line {line}: {problem}' for problem in port_delay_problems(words)]
    for line in script.expansions:
        problems.append(f'line {line}: expands a list with {{*}}')
    for line, name in script.variables_used:
        if name not in script.variables_set:
            problems.append(f'line {line}: ${name} is not set in this file')
    return problems


def main():
    parser = argparse.ArgumentParser(description='Fail on an SDC that sources a file or calls what SDC lacks.')
    parser.add_argument('sdc', nargs='+')
    args = parser.parse_args()
    failed = 0
    for path in args.sdc:
        problems = check(path)
        if problems:
            failed += 1
            print(f'{path}: {len(problems)} problems')
            for problem in problems:
                print(f'  {problem}')
        else:
            print(f'{path}: standard SDC, every budget a number')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
