from .box import box_test


def sort_key(child):
    index, hit, distance = child
    if hit:
        return (0, distance & 0x7FFFFFFF, index)
    return (1, 0, index)


def node_test(ray, boxes, links):
    children = []
    for index in range(4):
        hit, entry = box_test(ray, boxes[index])
        children.append((index, hit, entry))

    result = []
    for index, hit, entry in sorted(children, key=sort_key):
        result.append((bool(hit), entry if hit else 0, links[index]))
    return result
