# ECO edits of the partition, applied to its routed database
