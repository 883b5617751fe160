/* Host frames */

#include <string.h>

#include "holm_awg_proto.h"
#include "runner.h"

static void check_request(unsigned opcode, unsigned tag, unsigned length, uint32_t address, const uint32_t *payload,
                          const uint8_t *expected, size_t expected_size)
{
    uint8_t frame[AWG_FRAME_MAX_SIZE];
    size_t size = 0;

    REQUIRE(awg_frame_request(opcode, tag, length, address, payload, frame, sizeof frame, &size) == AWG_OK);
    CHECK_EQUAL(size, expected_size);
    CHECK(size == expected_size && memcmp(frame, expected, size) == 0);
}

/* Catalogue check value of CRC-16/CCITT-FALSE over the ASCII digits 1 to 9 */
static void crc_check_value(void)
{
    CHECK_EQUAL(awg_crc16((const uint8_t *)"123456789", 9, 0xFFFFu), 0x29B1u);
}

/* Requests worked by hand from the host frames table */
static void read_request_of_config(void)
{
    static const uint8_t expected[] = {0xa5, 0x02, 0x10, 0x01, 0x01, 0x00, 0x00, 0x8e, 0xc0};

    check_request(AWG_OPCODE_READ, 0x10, 1, 0x000001, NULL, expected, sizeof expected);
}

static void write_request_of_scratch(void)
{
    static const uint8_t expected[] = {0xa5, 0x01, 0x07, 0x01, 0x02, 0x00, 0x00, 0x78, 0x56, 0x34, 0x12, 0x1d, 0xc8};
    static const uint32_t payload[] = {0x12345678u};

    check_request(AWG_OPCODE_WRITE, 0x07, 1, 0x000002, payload, expected, sizeof expected);
}

static void read_of_256_words_has_length_byte_zero(void)
{
    static const uint8_t expected[] = {0xa5, 0x02, 0x22, 0x00, 0x11, 0x00, 0x80, 0xbc, 0x2c};

    check_request(AWG_OPCODE_READ, 0x22, 256, 0x800011, NULL, expected, sizeof expected);
}

static void trace_request_of_255_records(void)
{
    static const uint8_t expected[] = {0xa5, 0x03, 0x21, 0xff, 0x00, 0x00, 0x00, 0xb6, 0x29};

    check_request(AWG_OPCODE_TRACE, 0x21, 255, 0, NULL, expected, sizeof expected);
}

static void bad_requests_are_refused(void)
{
    static const uint32_t payload[2] = {1u, 2u};
    uint8_t frame[AWG_FRAME_MAX_SIZE];
    size_t size;

    CHECK(awg_frame_request(AWG_OPCODE_READ, 1, 0, 0, NULL, frame, sizeof frame, &size) == AWG_ERROR_FRAME);
    CHECK(awg_frame_request(AWG_OPCODE_READ, 1, 257, 0, NULL, frame, sizeof frame, &size) == AWG_ERROR_FRAME);
    CHECK(awg_frame_request(AWG_OPCODE_TRACE, 1, 256, 0, NULL, frame, sizeof frame, &size) == AWG_ERROR_FRAME);
    CHECK(awg_frame_request(AWG_OPCODE_READ, 1, 1, 0x1000000u, NULL, frame, sizeof frame, &size) == AWG_ERROR_FRAME);
    CHECK(awg_frame_request(AWG_OPCODE_READ, 256, 1, 0, NULL, frame, sizeof frame, &size) == AWG_ERROR_FRAME);
    CHECK(awg_frame_request(0, 1, 1, 0, NULL, frame, sizeof frame, &size) == AWG_ERROR_FRAME);
    CHECK(awg_frame_request(5, 1, 1, 0, NULL, frame, sizeof frame, &size) == AWG_ERROR_FRAME);
    CHECK(awg_frame_request(AWG_OPCODE_WRITE, 1, 2, 0, NULL, frame, sizeof frame, &size) == AWG_ERROR_FRAME);
    CHECK(awg_frame_request(AWG_OPCODE_WRITE, 1, 2, 0, payload, frame, 12, &size) == AWG_ERROR_FRAME);
}

/* Response frames, with the length byte at offset 4 and 0 meaning 256 words for reads */
static void responses_decode_and_damage_is_refused(void)
{
    static uint32_t words[AWG_FRAME_MAX_WORDS];
    static const uint8_t config[] = {0xa5, 0x82, 0x10, 0x00, 0x01, 0x84, 0x11, 0x86, 0x00};
    uint8_t frame[AWG_FRAME_MAX_SIZE];
    awg_response response;
    size_t size, expected;
    unsigned index;

    for (index = 0; index < AWG_FRAME_MAX_WORDS; index++)
        words[index] = 0x01010101u * index;

    /* Encode, decode and size a full read response */
    REQUIRE(awg_frame_response_encode(AWG_OPCODE_READ, 0x33, 0, words, 256, frame, sizeof frame, &size) == AWG_OK);
    CHECK_EQUAL(size, 5u + 4u * 256u + 2u);
    CHECK_EQUAL(frame[4], 0);
    CHECK(awg_frame_response_size(frame, &expected) == AWG_OK && expected == size);
    REQUIRE(awg_frame_response_decode(frame, size, &response) == AWG_OK);
    CHECK_EQUAL(response.opcode, AWG_OPCODE_READ);
    CHECK_EQUAL(response.tag, 0x33);
    CHECK_EQUAL(response.count, 256);
    CHECK_EQUAL(response.words[255], words[255]);

    /* Check a response of CONFIG byte for byte against its CRC */
    REQUIRE(awg_frame_response_encode(AWG_OPCODE_READ, 0x10, 0, (const uint32_t[]){0x00861184u}, 1, frame,
                                      sizeof frame, &size) == AWG_OK);
    CHECK_EQUAL(size, 11u);
    CHECK(memcmp(frame, config, sizeof config) == 0);
    CHECK(awg_frame_response_decode(frame, size, &response) == AWG_OK && response.words[0] == 0x00861184u);

    /* Flip one bit of every byte after the sync in turn */
    for (index = 1; index < size; index++) {
        frame[index] ^= 0x10u;
        CHECK(awg_frame_response_decode(frame, size, &response) == AWG_ERROR_FRAME);
        frame[index] ^= 0x10u;
    }
    CHECK(awg_frame_response_decode(frame, size - 1u, &response) == AWG_ERROR_FRAME);

    /* A write answer and an empty trace answer carry no payload */
    REQUIRE(awg_frame_response_encode(AWG_OPCODE_WRITE, 9, 1, NULL, 0, frame, sizeof frame, &size) == AWG_OK);
    CHECK_EQUAL(size, 7u);
    CHECK(awg_frame_response_decode(frame, size, &response) == AWG_OK && response.count == 0 && response.status == 1);
    REQUIRE(awg_frame_response_encode(AWG_OPCODE_TRACE, 9, 0, NULL, 0, frame, sizeof frame, &size) == AWG_OK);
    CHECK(awg_frame_response_decode(frame, size, &response) == AWG_OK && response.count == 0);
}

static const test_case cases[] = {
    {"frames: crc_check_value", crc_check_value},
    {"frames: read_request_of_config", read_request_of_config},
    {"frames: write_request_of_scratch", write_request_of_scratch},
    {"frames: read_of_256_words_has_length_byte_zero", read_of_256_words_has_length_byte_zero},
    {"frames: trace_request_of_255_records", trace_request_of_255_records},
    {"frames: bad_requests_are_refused", bad_requests_are_refused},
    {"frames: responses_decode_and_damage_is_refused", responses_decode_and_damage_is_refused},
};

const test_group frame_tests = GROUP(cases);
