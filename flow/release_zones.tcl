# Zones released once the cells are legal
# Later steps add clock and repair buffers that belong to no zone, and a
# fence would push them away from the cells they serve.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
