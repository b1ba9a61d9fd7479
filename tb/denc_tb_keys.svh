// ============================================================================
// denc_tb_keys.svh  Key hashing and row stimulus
// ============================================================================

// ----------------------------------------------------------------------------
// Keys and rows
// ----------------------------------------------------------------------------

typedef struct packed {
  logic [5:0]   length;
  logic [255:0] key;
} key_t;

typedef struct {
  key_t         key;
  bit           last;
  string        label;
} row_t;

// ----------------------------------------------------------------------------
// CRC32C and key building
// ----------------------------------------------------------------------------

// Module functions and tasks are inlined at every call by Verilator, so
// code that many tests call lives in classes and exists once.
class key_hasher;

  logic [31:0] crc_table [256];
  logic [31:0] bit_image [256];

  // The hash of 32 bytes is affine in the key bits, so bit_image holds what
  // each key bit flips in it.
  function new();
    logic [31:0] crc;
    logic [31:0] zero_hash;
    for (int value = 0; value < 256; value++) begin
      crc = 32'(value);
      for (int step = 0; step < 8; step++)
        crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
      crc_table[value] = crc;
    end
    zero_hash = hash(256'b0);
    for (int i = 0; i < 256; i++)
      bit_image[i] = hash(256'b1 << i) ^ zero_hash;
  endfunction

  function logic [31:0] crc32c(input logic [255:0] data, input int bytes);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < bytes; i++)
      crc = crc_table[crc[7:0] ^ data[8*i +: 8]] ^ (crc >> 8);
    return ~crc;
  endfunction

  // Ones in the bytes below the length, every byte from 32 up
  function logic [255:0] byte_mask(input logic [5:0] length);
    if (length >= 32)
      return '1;
    return (256'b1 << (8 * length)) - 256'b1;
  endfunction

  function logic [255:0] pad(input logic [255:0] key, input logic [5:0] length);
    return key & byte_mask(length);
  endfunction

  function logic [31:0] hash(input logic [255:0] padded);
    return crc32c(padded, 32);
  endfunction

  function logic [31:0] key_hash(input key_t key);
    return hash(pad(key.key, key.length));
  endfunction

  function logic [255:0] random_bits();
    return {$urandom(), $urandom(), $urandom(), $urandom(),
            $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function key_t random_key(input int length);
    key_t key;
    key.length = 6'(length);
    key.key    = pad(random_bits(), 6'(length));
    return key;
  endfunction

  // Gaussian elimination over the images of the first bits of a key:
  // returns key bits whose flip changes the hash bits under mask by target.
  function logic [255:0] flip_for(input logic [31:0] target, input logic [31:0] mask,
                                  input int bits, output bit solved);
    logic [31:0]  pivot_image [32];
    logic [255:0] pivot_combo [32];
    bit           pivot_valid [32];
    logic [31:0]  image;
    logic [255:0] combo;
    logic [255:0] solution = '0;
    int           top;

    for (int j = 0; j < 32; j++)
      pivot_valid[j] = 0;

    for (int i = 0; i < bits; i++) begin
      image = bit_image[i] & mask;
      combo = 256'b1 << i;
      for (int j = 31; j >= 0; j--) begin
        if (image[j] && pivot_valid[j]) begin
          image = image ^ pivot_image[j];
          combo = combo ^ pivot_combo[j];
        end
      end
      if (image != 0) begin
        top = 31;
        while (!image[top])
          top--;
        pivot_valid[top] = 1;
        pivot_image[top] = image;
        pivot_combo[top] = combo;
      end
    end

    solved = 1;
    image  = target & mask;
    for (int j = 31; j >= 0; j--) begin
      if (image[j]) begin
        if (!pivot_valid[j]) begin
          solved = 0;
          return '0;
        end
        image    = image ^ pivot_image[j];
        solution = solution ^ pivot_combo[j];
      end
    end
    return solution;
  endfunction

  // A random key of the given length whose hash equals target under mask
  function key_t with_hash(input logic [31:0] target, input logic [31:0] mask,
                           input int length, output bit found);
    key_t         key;
    logic [255:0] flip;
    bit           solved;
    found = 0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      key     = random_key(length);
      flip    = flip_for(key_hash(key) ^ target, mask, 8 * length, solved);
      key.key = key.key ^ flip;
      found   = solved && ((key_hash(key) ^ target) & mask) == 0;
    end
    return key;
  endfunction

endclass

// ----------------------------------------------------------------------------
// Row stimulus
// ----------------------------------------------------------------------------

class traffic_source;

  key_hasher  hasher;
  row_t       rows[$];
  key_t       known[$];
  key_t       by_partition[16][$];
  longint     pushed;
  int         misses;

  function new(key_hasher hasher_handle);
    hasher = hasher_handle;
    pushed = 0;
    misses = 0;
  endfunction

  function int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom() % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return int'($urandom() % 100) < percent;
  endfunction

  function bit chance_permille(int permille);
    return int'($urandom() % 1000) < permille;
  endfunction

  // Bytes beyond the length and bits 511:454 carry noise, which the design
  // must ignore.
  function logic [511:0] row_data(key_t key);
    logic [511:0] data;
    logic [255:0] mask = hasher.byte_mask(key.length);
    data          = {hasher.random_bits(), hasher.random_bits()};
    data[255:0]   = (data[255:0] & ~mask) | (key.key & mask);
    data[453:448] = key.length;
    return data;
  endfunction

  function void push(key_t key, bit last, string label = "");
    rows.push_back('{key, last, label});
    pushed++;
  endfunction

  // Keys

  function int pick_length(int shortest = 1);
    int length;
    case (range(0, 9))
      0:       length = range(1, 4);
      1, 2, 3: length = range(17, 32);
      default: length = range(5, 16);
    endcase
    return length < shortest ? shortest : length;
  endfunction

  function key_t with_hash(logic [31:0] target, logic [31:0] mask, int length);
    key_t key;
    bit   found;
    key = hasher.with_hash(target, mask, length, found);
    if (!found)
      misses++;
    return key;
  endfunction

  // Another key whose hash matches the base under mask
  function key_t colliding(key_t base, logic [31:0] mask, int length);
    key_t key;
    do
      key = with_hash(hasher.key_hash(base), mask, length);
    while (key == base);
    return key;
  endfunction

  function key_t fresh(int shortest = 1);
    key_t key = hasher.random_key(pick_length(shortest));
    known.push_back(key);
    return key;
  endfunction

  function key_t known_key();
    int count = known.size();
    if (count == 0)
      return fresh();
    if (chance(60))
      return known[count - 1 - range(0, count < 48 ? count - 1 : 47)];
    return known[range(0, count - 1)];
  endfunction

  function key_t invalid();
    return hasher.random_key(chance(30) ? 0 : range(33, 63));
  endfunction

  function key_t of_partition(int partition);
    return by_partition[partition][range(0, by_partition[partition].size() - 1)];
  endfunction

  // Pages

  // Each branch pushes on its own: Verilator folds an if-else that assigns
  // one wide variable into a conditional that calls both functions.
  function void mixed_page(int count, int new_percent, int invalid_permille = 0,
                           int burst_permille = 0);
    int burst = 0;
    bit last;
    for (int row = 0; row < count; row++) begin
      last = row == count - 1;
      if (burst > 0) begin
        push(fresh(4), last);
        burst--;
      end else if (chance_permille(burst_permille)) begin
        push(fresh(4), last);
        burst = range(3, 23);
      end else if (chance(new_percent)) begin
        push(fresh(), last);
      end else if (chance_permille(invalid_permille)) begin
        push(invalid(), last);
      end else begin
        push(known_key(), last);
      end
    end
  endfunction

  function void push_fresh_or_known(int new_percent, bit last);
    if (chance(new_percent))
      push(fresh(), last);
    else
      push(known_key(), last);
  endfunction

  function void learn_partitions(int per_partition);
    key_t key;
    for (int partition = 0; partition < 16; partition++) begin
      for (int n = 0; n < per_partition; n++) begin
        key = with_hash({4'(partition), 28'b0}, 32'hF000_0000, pick_length(4));
        by_partition[partition].push_back(key);
        known.push_back(key);
        push(key, partition == 15 && n == per_partition - 1);
      end
    end
  endfunction

  // Every partition ends the page holding an odd number of its records.
  function void odd_page();
    key_t keys[$];
    key_t swap;
    int   other;
    for (int partition = 0; partition < 16; partition++)
      for (int n = 2 * range(0, 2) + 1; n > 0; n--)
        keys.push_back(of_partition(partition));
    for (int i = keys.size() - 1; i > 0; i--) begin
      other       = range(0, i);
      swap        = keys[i];
      keys[i]     = keys[other];
      keys[other] = swap;
    end
    foreach (keys[i])
      push(keys[i], i == keys.size() - 1);
  endfunction

  function void partition_run(int partition, int count, bit last);
    for (int row = 0; row < count; row++)
      push(of_partition(partition), last && row == count - 1);
  endfunction

endclass

key_hasher      hasher;
traffic_source  traffic;
