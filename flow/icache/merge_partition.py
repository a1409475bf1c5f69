import pya

# The top's stream holds the kit's cells and an empty icache_bank. Reading the partition's stream into it
# would add a second copy of every kit cell to the first, so the partition's own shapes and instances are
# copied into the empty cell, and a cell that the top lacks is copied with its tree.
top = pya.Layout()
top.read(top_gds)
partition = pya.Layout()
partition.read(partition_gds)


def copy_shapes(source, target):
    for layer in partition.layer_indexes():
        target_layer = top.layer(partition.get_info(layer))
        target.shapes(target_layer).insert(source.shapes(layer))


def copy_instances(source, target):
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = top_cell_index(partition.cell(instance.cell_index).name)
        target.insert(array)


def top_cell_index(name):
    if top.has_cell(name):
        return top.cell(name).cell_index()
    source = partition.cell(name)
    target = top.create_cell(name)
    copy_shapes(source, target)
    copy_instances(source, target)
    return target.cell_index()


block = top.cell(partition_name)
if not block.is_empty():
    raise SystemExit(f"{partition_name} is not empty in {top_gds}")
copy_shapes(partition.cell(partition_name), block)
copy_instances(partition.cell(partition_name), block)

top.write(out_gds)
print(f"merged {partition_gds} into {partition_name}: {block.child_instances()} instances")
