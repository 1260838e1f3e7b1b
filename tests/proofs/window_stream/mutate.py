import sys

source = open(sys.argv[1]).read()


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"mutate.py: expected one match of {old!r}")
    return text.replace(old, new)


# a visible control: the windows take records without waiting for the history mark
text = replace_once(source, "module lane_window\n", "module window_unguarded\n")
text = replace_once(text, "      reached[w] = !window_fresh[w] || (window_previous[w] ? stage_previous_fresh : stage_fresh);\n",
                    "      reached[w] = 1'b1;\n")
print(text)
